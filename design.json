{
  "top": "steatite_ll",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ra",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_rb",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_ll_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "steatite_ll_tb",
    "files": [
      "tb/models/ram_fault_pkg.sv",
      "model/steatite_ref_pkg.sv",
      "tb/steatite_host_pkg.sv",
      "tb/steatite_ll_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=replay_full",
      "+test=credits",
      "+test=ecc",
      "+test=registers",
      "+test=reset_ll",
      "+test=reset_fab",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/steatite_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rate_a.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}