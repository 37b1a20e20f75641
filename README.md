# Steatite-LL

Steatite-LL is the CXL.mem link layer of a x16 memory-expansion controller, in the
device role. It packs S2M NDR and DRS messages into 68-byte flits, unpacks M2S Req and
RwD messages from them, checks and generates the CRC-16, and runs link-layer retry with
a 256-entry replay buffer, one 528-bit flit per cycle each way at 1.125 GHz. It is one
flat ASAP7 block, `steatite_ll`, with nine SRAM macros (five `fakeram_256x128` for
replay, four `fakeram7_64x256` for DRS staging), in modes `rate_a`, `rate_b` and
`scan_shift`.

![placed layout](runs/placement-7.png)

The design is **not signed off**. Run r5 (RTL 55debad) is routed to GDS with 22
routing markers left and went through every `signoff` check in partitions: function,
gate simulation, equivalence, DRC, power and drop pass; routing, LVS (the same markers),
setup, hold, clock skew, slew and the RTL match fail (runs/routing-5.rst). Placement 7
(flow 903df29) removes the routing overflow and reaches -38.5 ps at global routing, but
is not routed yet.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| protocol flits per 1000 cycles, transmit | at least 990 | 1000 | bench workload run, commit 55debad |
| protocol flits per 1000 cycles, receive | at least 990 | 1000 | bench workload run |
| receive latency | at most 7 cycles | 4 (workload), 7 bound asserted in every run | bench |
| first replayed flit after a RETRY.Req | at most 14 cycles | 12 | bench |
| placed setup slack at SS, `rate_a` | about -45 ps or better | -0.3 ps after the placement stage repair, -120 ps before (placement 7); r5 -83 ps | placement 7, 903df29 |
| setup slack after the tree and repair, SS | 0 | -41.6 ps (open) | placement 5, placement parasitics |
| hold after the tree | 0 | repair left out (open) | placement 5 |
| cells | about 50,000 | 75,351 synthesized (open) | placement 5 |
| macro area | at least 13,000 um2 | 13,247 um2 | LEF sizes |
| `clk_ll` insertion from the rate pin, SS | at most 350 ps, modes within 20 ps | 654 ps, modes 0.4 ps apart (open) | clock scripts on the tree of placement 5, before repair |
| `clk_ll` skew, SS | at most 80 ps | 133 ps (open) | same |
| SLVT share | at most 32% | 5.7% | same |
| static drop at TT | 2.4% by design, 3% limit | not yet measured on the routed grid | grid drop record |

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
| `flow/` | ORFS settings and the block's Tcl: floorplan, macros, pins, power grid, scan, clock tree hooks, ECO |
| `scripts/` | project checks: floorplan rules, netlist simulations, clock checks, CI steps |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, testbench, protocol model, integration notes |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that each project check is seen to fail on |

## Tools

The project needs the installed `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog and the ASAP7 kit as installed. `make model` also needs Debian's `rumur`.

## Test command

```
bash .ci/run
```

This runs `make ci`: `signoff run signoff/steatite_ll.toml --only lock,design,bench,coverage,mutants`,
the flow through placement, `signoff run --early` on the placed database, and the
floorplan check. The closing line is `N passed, N failed`.

## Other targets

- `make final`: synthesis, floorplan, placement, clock tree, global and detailed
  routing, the ECO stage and the GDS, each stage saved and redone only when its
  inputs' content changes.
- `make signoff`: `make final`, then the full `signoff run` and the project's own
  scripts (`scripts/own_checks.sh`: four-state reset, scan flush, rate switch and
  latency on the final netlist, clock insertion, skew and SLVT share, floorplan rules).
- `make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF and the mode SDCs.

## Open items

Each stands in `signoff/pending` with its figure (the command takes one list, so the testbench rows stand there too).

- Placed setup slack (-83 ps): the east readies reach the output stage's read select
  copies, and the copies reach the east data pins (placement 5 record).
- Clock tree: `clk_ll` insertion and skew are far over their limits. About 250 ps is
  spent before the tree (the rate pin's driving cell and net, the rate pins' own tree,
  the mux cells), and the tree builder adds six balancing buffers for the 65 clock
  gates (clock tree study). The hold repair after the tree hit the resizer's cap and is
  left out until the tree is revised.
- Cell count, from the 24-line RwD queue.
- Power grid drop, unresolved in OpenROAD's estimate (grid drop record).
## RTL freeze

The RTL is frozen at commit 55debad (the copied read selects of the east output
stage, the last change that a run called for). A later RTL change needs a reason from
a report, a review or a failing test, given in its commit. The east output stage
(placed slack) and the clock gates' share of the tree (insertion) are the places
where such a reason may still come from.
