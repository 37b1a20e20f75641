# Steatite-LL

Steatite-LL is the CXL.mem link layer of a x16 memory-expansion controller, in the
device role. It packs S2M NDR and DRS messages into 68-byte flits, unpacks M2S Req and
RwD messages from them, checks and generates the CRC-16, and runs link-layer retry with
a 256-entry replay buffer, one 528-bit flit per cycle each way at 1.125 GHz. It is one
flat ASAP7 block, `steatite_ll`, with nine SRAM macros (five `fakeram_256x128` for
replay, four `fakeram7_64x256` for DRS staging), in modes `rate_a`, `rate_b` and
`scan_shift`.

![placed layout](runs/placement-9.png)

The design is **not signed off**. Run r5 (RTL 55debad) is routed to GDS with 22
routing markers left, and one complete `signoff run` on it ended SIGNOFF OPEN:
22 checks pass (function, gate simulation, equivalence, DRC, power and drop among
them); routing, LVS (the same markers), setup, hold, clock skew, slew and the RTL
match fail, each with its row in `signoff/pending` (runs/routing-5.rst). Since then
the flow reorders the scan chains by clock-tree leaf and repairs hold in the tree
stage; placement 9 (flow 0246df6) reaches -3.8 ps placed and -32.2 ps after the
tree with hold met in the flow's view, but overflows global routing (278) at two
pin edges and is not routed (runs/placement-9.rst).

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| protocol flits per 1000 cycles, transmit | at least 990 | 1000 | bench workload run, commit 55debad |
| protocol flits per 1000 cycles, receive | at least 990 | 1000 | bench workload run |
| receive latency | at most 7 cycles | 4 (workload), 7 bound asserted in every run | bench |
| first replayed flit after a RETRY.Req | at most 14 cycles | 12 | bench |
| placed setup slack at SS, `rate_a` | about -45 ps or better | -3.8 ps after the placement stage's repair, -125.9 before (placement 9); r5 -83 ps | placement 9, 0246df6 |
| setup slack after the tree and repair, SS | 0 | -32.2 ps (open); -161.4 after repair at global routing | placement 9, placement parasitics |
| hold after the tree | 0 | +9.4 ps in the flow's view after the hold repair (placement 9: 16,618 hold buffers in the database, 7,915 by the repair's message); sign-off on r5 -191.8 ps at SS, -195.5 at FF (open) | placement 9; complete sign-off run of r5 |
| global routing overflow | 0 | 278 (open); placement 7 had 0 before the chain reorder and hold repair | placement 9 |
| setup slack, sign-off, SS `rate_a` | 0 | -118.8 ps (open) | complete sign-off run of r5 |
| cells | about 50,000 | 75,351 synthesized (open) | placement 5 |
| macro area | at least 13,000 um2 | 13,247 um2 | LEF sizes |
| `clk_ll` insertion from the rate pin, SS | at most 350 ps, modes within 20 ps | 711 ps, modes 1.0 ps apart (open) | clock scripts on routed run r5 |
| `clk_ll` skew, SS | at most 80 ps | 232 ps (open); `clk_fab` 1.7 ps | same |
| SLVT share | at most 32% | 6.07% | same |
| static drop at TT | 2.4% by design, 3% limit | 1.76% VDD, 1.43% VSS (ideal supplies on the M7 pin shapes) | complete sign-off run of r5 |
| power at TT, workload | none set | 140.7 mW, 80.0 of it in the macros | complete sign-off run of r5 |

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

- Sign-off of routed run r5: setup -118.8 ps (packer to transmit CRC), output setup
  -75 ps, hold -191.8 ps at SS and -195.5 at FF (mostly scan inputs between leaf nets of
  the tree, and input port registers), port register skew 115 ps, 311 slew pins (the
  transmit clock gates' unbuffered SE), 22 routing markers and 6 LVS shorts at the
  staging corner, and the RTL match (rate controller's encoding, and a register match
  that differed between two runs on the same files).
- Clock tree: `clk_ll` insertion 711 ps and skew 232 ps on r5. About 250 ps is spent
  before the tree (the rate pin's driving cell and net, the rate pins' own tree, the
  mux cells), and the tree builder adds balancing buffers for the 65 clock gates. The
  transmit port gate's enable is the worst setup endpoint after the tree, since its
  clock comes a subtree ahead of its 1,187 flops'.
- Routing of the current flow: the chain reorder and hold repair (placements 8 and 9)
  bring global routing overflow back (200 to 355) at the east `m2s_*`/`s2m_*` corner
  and among the `rx_flit_*` pins; the hold buffers' places are not yet read.
- Hold in the flow's view mixes corners; one corner at a time (study script on run r9),
  1,742 inputs still missed at FF after the repair.
- Cell count, from the 24-line RwD queue.
- OpenROAD's own drop estimate of the grid (19.5%) is unresolved; sign-off's drop is
  1.76% (grid drop record, routing record of placement 5).
- Hand-off views: `make handoff` ran on r5 (slow and fast Liberty, each in a session of
  its own, LEF, GDS, netlist, SPEF, SDCs); a typical-corner Liberty is not written.

## RTL freeze

The RTL is frozen at commit 55debad (the copied read selects of the east output
stage, the last change that a run called for). A later RTL change needs a reason from
a report, a review or a failing test, given in its commit. The east output stage
(placed slack) and the clock gates' share of the tree (insertion) are the places
where such a reason may still come from.
