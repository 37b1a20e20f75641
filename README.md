# Steatite-LL

Steatite-LL is the CXL.mem link layer of a x16 memory-expansion controller, in the
device role. It packs S2M NDR and DRS messages into 68-byte flits, unpacks M2S Req and
RwD messages from them, checks and generates the CRC-16, and runs link-layer retry with
a 256-entry replay buffer, one 528-bit flit per cycle each way at 1.125 GHz. It is one
flat ASAP7 block, `steatite_ll`, with nine SRAM macros (five `fakeram_256x128` for
replay, four `fakeram7_64x256` for DRS staging), in modes `rate_a`, `rate_b` and
`scan_shift`.

![routed layout of run r5, release 1.0](runs/routing-5.png)

The design is **not signed off**. Release 1.0 goes out from routed run r5 (RTL
55debad), whose complete `signoff run` ended SIGNOFF OPEN with 22 checks passing
(function, gate simulation, equivalence, DRC, power and drop among them) and routing,
LVS, setup, hold, clock skew, slew and the RTL match open, each with its row in
`signoff/pending` (runs/routing-5.rst). Its netlist matches the synthesized one, which
is why it is the release and not the newer run r13.

Run r13 (runs/run-r13.rst) is the first routed run with the rebuilt clock network
(runs/clock-structure.rst) and the committed flow from placement on. On its extracted
parasitics `clk_ll` insertion is 344.2 ps at SS (limit 350) and skew 76.9 ps, it routes
with two markers left and passes DRC and LVS, and sign-off reads -30.1 ps of setup and -6.6 ps
of hold at worst, against -118.8 and -195.5 ps on r5. Its netlist, though, is not the
synthesized one: the tree stage's chain reorder moved one input of seven gates to
unrelated registers, which the equivalence check, the four-state reset, the rate switch
and the latency scripts all caught. The reorder is fixed and now checks itself; the
tree stage and the stages after it must run again before r13's figures can be signed
off.

## Targets and results

| target | limit | release 1.0 (run r5) | run r13 | from |
|---|---|---|---|---|
| protocol flits per 1000 cycles, transmit and receive | at least 990 | 1000 and 1000 | same RTL | bench workload run, commit 55debad |
| receive latency | at most 7 cycles | 4 (workload), 7 bound asserted in every run | same RTL | bench |
| first replayed flit after a RETRY.Req | at most 14 cycles | 12 | same RTL | bench |
| `clk_ll` insertion from the rate pin, SS | at most 350 ps, modes within 20 ps | 711 ps (open) | 344.2 ps; TT 283.0, FF 252.1; modes 0.7 ps apart | clock scripts on the final database with its SPEF |
| `clk_ll` skew, SS | at most 80 ps | 232 ps (open) | 76.9 ps | clock scripts |
| `clk_fab` skew, SS | at most 80 ps | passes | 9.6 ps | clock scripts |
| setup slack, sign-off, SS `rate_a` | 0 | -118.8 ps (open) | -30.1 ps (open) | sign-off timing |
| hold slack, sign-off | 0 | -191.8 ps at SS, -195.5 at FF (open) | -1.6 ps at SS, -6.6 at FF (open) | sign-off timing |
| routing markers after the router | 0 | 22 (open) | 2 (open) | router's last round |
| DRC deck, LVS | clean | DRC clean, 6 LVS shorts (open) | both clean | sign-off decks |
| final netlist equal to the synthesized one | proved | yes | no: 7 gates rewired by the chain reorder (13 registers) | sign-off equiv |
| global routing overflow | 0 | 756 | 50 (open), at the east staging macro's lower corner | global routing |
| SLVT share | at most 32% | 6.07% | 11.07% of 90,643 standard cells | clock scripts |
| cells | at most 100,000 | 75,342 synthesized | 90,643 standard cells after the tree stage, 7,143 of them hold buffers | synthesis, clock scripts |
| die area | at most 51,900 um2 | 51,837 um2 (192.7 x 267.8 um), core 49,862 um2, 53.0% starting utilization | same floorplan | floorplan |
| macro area | at least 13,000 um2 | 13,247 um2 | same | LEF sizes |
| static drop at TT | 2.4% by design, 3% limit | 1.76% VDD, 1.43% VSS | not read by sign-off yet | complete sign-off run of r5 |
| power at TT, workload | none set | 140.7 mW, 80.0 of it in the macros (estimate: the macros have only a typical view) | not read yet | complete sign-off run of r5 |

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

Each failing check stands in `signoff/pending` with its figure (the command takes one
list, so the testbench rows stand there too). Release 1.0's sign-off is r5's; run r13's figures
stand beside them.

- The tree stage's chain reorder moved one input of seven gates to unrelated registers
  on run r13 (runs/run-r13.rst), where a buffer on a chain's last flop also fed a
  functional load. It is fixed and stops the flow if any functional input changes its
  source; run r14 repeats the tree stage on placement 12 with the fix and is not yet
  routed.
- Timing of r13 at sign-off: setup -30.1 ps at SS in `rate_a` and hold -1.6 ps at SS
  and -6.6 ps at FF. The ECO stage that should close them stops in its setup repair
  with RSZ-0074 on a net whose global route it cannot rebuild, so it is outside the
  final database.
- Routing of r13: two M4 spacing markers at the upper staging macros' first read data
  pins, and 50 overflow at global routing at the east staging macro's lower corner,
  where pins on M4 beside the macro must turn below it. Pins on M6 beside the macro and
  on M4 above and below it are the planned fix.
- The crossings check names the rate controller's register `select_reg`, as r5's
  netlist does. Since the synthesis hook of e89922f the register is called
  `u_rate_ctrl.rate`, so the entry must follow the next released netlist.
- Release 1.0 (r5): setup -118.8 ps, output setup -75 ps, hold -191.8 ps at SS and
  -195.5 at FF, port register skew 115 ps, 311 slew pins, 22 routing markers and 6 LVS
  shorts at the staging corner, `clk_ll` insertion 711 ps and skew 232 ps, and the
  RTL match (the rate controller's encoding).
- The gate copies' enables and the scan chains' port paths, the worst endpoints after
  the tree on runs r11 and r12, are not among the worst paths that sign-off reports on
  r13. 53 clock-pin mutants of the clock gates are unobservable (testbench document,
  section Surviving mutants). The bench now raises `test_mode` at the end of
  `reset_both`, and coverage reaches 383 of 383 branches.
- OpenROAD's own drop estimate of the grid (19.5% on placement 5, 1.19% on r13) is
  unresolved against sign-off's 1.76% on r5.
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

Release 1.0 is commit b92b75e (tag `release-1.0`). It hands out
routed run r5 (RTL 55debad, the RTL freeze), not signed off: its complete sign-off run
ended SIGNOFF OPEN with the list in `signoff/pending`. Its hand-off views were built again with
the release's scripts by `make handoff-views` (the views alone, since `make handoff`
would first rebuild r5's stages with today's flow), and every view check passed (102,
none failed; doc/integration.rst). The project's scripts ran again on r5's final netlist with the
release's scripts: the four-state reset, the scan flush, the rate switch and the
latency bounds (receive 7 cycles, replay 14) passed, and the clock checks and the
floorplan rules fail on r5 as their pending rows say. r5's database was built by the flow of its day;
the release's flow builds run r13's kind of database, which is not released.
