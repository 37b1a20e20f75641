# Steatite-LL

Steatite-LL is the CXL.mem link layer of a x16 memory-expansion controller, in the
device role. It packs S2M NDR and DRS messages into 68-byte flits, unpacks M2S Req and
RwD messages from them, checks and generates the CRC-16, and runs link-layer retry with
a 256-entry replay buffer, one 528-bit flit per cycle each way at 1.125 GHz. It is one
flat ASAP7 block, `steatite_ll`, with nine SRAM macros (five `fakeram_256x128` for
replay, four `fakeram7_64x256` for DRS staging), in modes `rate_a`, `rate_b` and
`scan_shift`.

![routed layout of run r5](runs/routing-5.png)

The design is **not signed off**, and release 1.0 is not cut yet. The picture is run
r5 (RTL 55debad), the only routed run: it is routed to GDS with 22 routing markers
left, and one complete `signoff run` on it ended SIGNOFF OPEN, with 22 checks passing
(function, gate simulation, equivalence, DRC, power and drop among them) and routing,
LVS, setup, hold, clock skew, slew and the RTL match open, each with its row in
`signoff/pending` (runs/routing-5.rst). Since then the clock network has been rebuilt
(runs/clock-structure.rst): the clock gates are split into copies at the leaves of one
SLVT tree, the root cells stand beside their pins, and `test_mode` gets a buffer tree.
On placement 9's database (runs r11 and r12) this took the hold buffers from 16,618 to
7,639 (1,036 of them for `scan_shift`, now repaired in its own mode), global routing
overflow from 278 to 39 and `clk_ll` skew to 55 ps at SS; insertion at SS is 6.6 ps
over its limit. r11's remaining overflow lies where the east pin groups
meet beside the staging block's lower corner; splitting the pins at the block's middle
instead (placement 11) made it 540, so the split by count stays and the port column
beside the block is the next fix.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| protocol flits per 1000 cycles, transmit | at least 990 | 1000 | bench workload run, commit 55debad |
| protocol flits per 1000 cycles, receive | at least 990 | 1000 | bench workload run |
| receive latency | at most 7 cycles | 4 (workload), 7 bound asserted in every run | bench |
| first replayed flit after a RETRY.Req | at most 14 cycles | 12 | bench |
| `clk_ll` insertion from the rate pin, SS | at most 350 ps, modes within 20 ps | 356.6 ps after the tree stage (open by 6.6 ps); TT 289.2, FF 255.9; modes 0.8 ps apart | run r12 (flow 281ea94), placement parasitics |
| `clk_ll` skew, SS | at most 80 ps | 54.6 ps after the tree stage; routed r5 232 ps (open until routed) | run r12 |
| `clk_fab` skew, SS | at most 80 ps | 11.9 ps | run r12 |
| SLVT share | at most 32% | 11.06% of 91,244 standard cells | run r12, clock scripts |
| hold buffers after the tree | none set | 6,603, and 1,036 for `scan_shift` (r10: 16,618) | run r12 |
| global routing overflow | 0 | 39 (open), all at the staging block's lower east corner | run r12 |
| setup slack after repair at global routing, SS | 0 | -153.6 ps on one output net, then -67.8 ps (open) | run r12 |
| setup slack, sign-off, SS `rate_a` | 0 | -118.8 ps (open) | complete sign-off run of r5 |
| hold, sign-off | 0 | -191.8 ps at SS, -195.5 at FF (open) | complete sign-off run of r5 |
| cells | at most 100,000 | 75,342 synthesized; 91,244 standard cells after the tree stage, with 2,717 gate copies and 7,639 hold buffers | synthesis; run r12 |
| die area | at most 51,900 um2 | 51,837 um2 (192.7 x 267.8 um), core 49,862 um2, 53.0% starting utilization | floorplan |
| macro area | at least 13,000 um2 | 13,247 um2 | LEF sizes |
| static drop at TT | 2.4% by design, 3% limit | 1.76% VDD, 1.43% VSS | complete sign-off run of r5 |
| power at TT, workload | none set | 140.7 mW, 80.0 of it in the macros (estimate: the macros have only a typical view) | complete sign-off run of r5 |

The planned size was about 50,000 cells. The first synthesis gave 75,342 because the
M2S RwD queue holds 24 lines of 663 bits (16,000 flops), sized from the credit loop
with a 16-cycle round trip outside the pins (specification, Sizing `RX_CREDITS`); that
count is the planned size now, and the tree, the gate copies and the hold buffers all
count towards the ceiling of 100,000 cells.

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
  It records the hashes of every file the run reads before and after it
  (`scripts/file_hashes.sh`), beside the run's folder. It has not yet run end to end
  from a clean checkout in one command.
- `make handoff [HANDOFF_DIR=...]`: from the database and GDS that sign-off reads, the
  GDS, the netlist with and without supplies, the LEF abstract, the pin order file, the
  SPEF, one SDC per mode with the clocks at the pins, and a Liberty model for SS, TT and
  FF in each mode (and one per corner with mode groups), each checked against the
  committed SDC on the database (doc/integration.rst lists the views and their checks).
  It ran on r5's database.

## Open items

Each stands in `signoff/pending` with its figure (the command takes one list, so the testbench rows stand there too).

- Sign-off of routed run r5: setup -118.8 ps (packer to transmit CRC), output setup
  -75 ps, hold -191.8 ps at SS and -195.5 at FF, port register skew 115 ps, 311 slew
  pins (the clock gates' SE on an unbuffered `test_mode`), 22 routing markers and 6
  LVS shorts at the staging corner, and the RTL match (the rate controller's encoding;
  a register match that differed between two runs on files of the same hashes).
- Clock insertion at SS: 356.6 ps from the pin after the tree stage of run r12; the
  leaf stage and the trunk wire are what is left to take (specification, Insertion
  budget). No routed run has the new network yet.
- Routing: run r11 overflows global routing by 47 at the staging block's lower east
  corner, where the M2S and S2M data pins meet. Placement 11 split them at the block's
  middle and overflowed by 540 in the 2.16 um port column beside the east staging pair,
  so that column must be sized from the pins that escape along it (run r12: 39, at the
  same corner). After repair at global routing one output net (`m2s_req_hdr[27]`)
  reads -154 ps on r12 (-305 on r11) from a detoured route, and the east output paths
  -68 ps.
- The scan chains, cut from the leaf order, begin and end up to 150 um from their
  north-edge ports; their port paths are the worst setup endpoints after the tree.
- The gate copies' enables: with each gate copy at a leaf, an enable must arrive one
  gate delay ahead of the flops' clock; the transmit port gate's enable was -145 ps
  before repair on r11.
- Hold is repaired in the flow's two-corner view under the flow SDC, and then in
  `scan_shift` with that mode's SDC alone (run r12: -67.8 ps to +10.0 ps with 1,036
  buffers); no routed run has either yet, and hold one corner at a time was read only
  on r11.
- OpenROAD's own drop estimate of the grid (19.5%) is unresolved; sign-off's drop is
  1.76% (grid drop record, routing record of placement 5).
- Hand-off views: the models are more pessimistic than the flat view by up to 17.7 ps on
  2,370 port-launched endpoints, because OpenSTA credits clock reconvergence only on a
  generated clock.

## RTL freeze

The RTL is frozen at commit 55debad (the copied read selects of the east output
stage, the last change that a run called for). A later RTL change needs a reason from
a report, a review or a failing test, given in its commit. The east output stage
(placed slack) and the clock gates' share of the tree (insertion) are the places
where such a reason may still come from.

## Release

Release 1.0 is not cut. It will name its commit, its routed run and its sign-off
state here; until a run ends SIGNOFF PASS, the release goes out from the best routed
database with the list in `signoff/pending`.
