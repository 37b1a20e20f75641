# Steatite-LL

Steatite-LL is the CXL.mem link layer of a x16 memory-expansion controller, in the
device role. It packs S2M NDR and DRS messages into 68-byte flits, unpacks M2S Req and
RwD messages from them, checks and generates the CRC-16, and runs link-layer retry with
a 256-entry replay buffer, one 528-bit flit per cycle each way at 1.125 GHz. It is one
flat ASAP7 block, `steatite_ll`, with nine SRAM macros (five `fakeram_256x128` for
replay, four `fakeram7_64x256` for DRS staging), in modes `rate_a`, `rate_b` and
`scan_shift`.

![placed layout](runs/placement-2.png)

The design is **not signed off**. It has been synthesized and placed at the real
clock on its floorplan (core 186.6 x 265.7 um, 53% starting utilization), and placed
setup slack at SS is -101 ps against the aim of about -45 ps. Clock tree, routing and
sign-off are the next stage of work.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| protocol flits per 1000 cycles, transmit | at least 990 | 1000 | bench workload run, commit c43fbea |
| protocol flits per 1000 cycles, receive | at least 990 | 1000 | bench, workload run |
| receive latency | at most 7 cycles | 4 (workload), 7 bound asserted in every run | bench |
| first replayed flit after a RETRY.Req | at most 14 cycles | 12 | bench |
| placed setup slack at SS, `rate_a` | about -45 ps or better | -101 ps (open) | placement 2, commit c43fbea |
| cells | about 50,000 | 73,844 synthesized, 77,995 placed (open) | placement 2 |
| macro area | at least 13,000 um2 | 13,247 um2 | LEF sizes |
| `clk_ll` insertion, skew, SLVT share, IR drop, rate-switch netlist run | see the specification | not yet measured | needs the clock tree and routing |

The cell count is over the plan's 50,000 because the M2S RwD queue holds 24 lines of
663 bits (16,000 flops), sized from the credit loop with a 16-cycle round trip outside
the pins (specification, Sizing `RX_CREDITS`). `HDR_QUEUE_DEPTH` moves the count by
only about 3,700 cells between 2 and 6, so it stays at the planned 4.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | hand-written Verilog, one module per file |
| `tb/`, `model/` | self-checking bench, host model, reference model, macro models |
| `murphi/` | protocol models of the retry and the transmit pipeline (`make model`) |
| `constraints/` | one SDC per mode, and the flow's SDC |
| `flow/` | ORFS settings and the block's Tcl: floorplan, macros, pins, power grid, scan |
| `scripts/` | project checks: floorplan rules, CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, testbench, protocol model, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator and the ASAP7
kit as installed. `make model` also needs Debian's `rumur`.

## Test command

```
bash .ci/run
```

This runs `make ci`: `signoff run signoff/steatite_ll.toml --only lock,design,bench,mutants`,
the flow through placement, `signoff run --early` on the placed database, and the
floorplan check. The closing line is `N passed, N failed`.

## Open items

Each stands in `signoff/pending` or `tb/pending` with its figure.

- Placed setup slack: the east readies (`m2s_*_ready`, 60% of the period outside)
  reach the receive queues' read place and count through five gates, and the port
  valids and readies are gated by the end of the link-layer reset tree. Placement 3
  tried a fix and was reverted (`runs/placement-3.rst`).
- Cell count, from the 24-line RwD queue.
- Not run yet: clock tree, routing, GDS, the full `signoff run`, gate-level
  simulation, coverage, and the project's own scripts for insertion delay, skew,
  SLVT share, scan flush, four-state reset, rate switch and latency on the final
  netlist.
- Seven mutants survive within the bars; they are listed in `doc/testbench.rst`
  for better tests.
