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
55debad), whose complete `signoff run` ended SIGNOFF OPEN with routing, LVS, setup,
hold, clock skew, slew and the RTL match open (runs/routing-5.rst).

Run r17 (runs/run-r17.rst, picture runs/run-r17-routed.png) is the newest routed run:
the staging banks one grid step (2.16 um) apart, global routing overflow 0, detailed
routing with 0 markers, the swap stage, the fix stage (87774c8) whose router left 515
markers, and the fix stage's new marker rounds (ec958c8), which routed those nets again
to 0 markers. Its first complete sign-off run was stopped after 1 h 45 min, with its
SS timing audits still running, once its result had called for another pass: setup
passes in every mode and corner (outputs included), hold passes at FF in all three
modes, and one `scan_shift` hold endpoint misses by 3.4 ps at SS (`scan_in[23]` to a
receive-queue entry behind a clock gate, which the flow's `scan_shift` view left
unclocked); routing passes (the check failed only on its stale pending row), and
LVS, DRC, gate simulation, equivalence, the RTL match, mutants, bench, coverage,
power, drop (1.10% VDD, 1.18% VSS), electrical, crossings, macros, corners and
parasitics pass; its clocks, sdc, constrained and exceptions checks and the project's
scripts had not reported when it was stopped. A second
hold pass of the fix stage (plans now clock the gated registers in `scan_shift` and
plan hold at SS there) added 4 delay cells. Its complete sign-off run (from 05:48,
`-j 14`, the project's scripts beside it) had passed 15 checks when this session
landed, and every check that reported passed (23: `slack` with all 63 items, so
setup and hold pass in every mode and corner; routing, DRC, LVS, gate simulation,
equivalence, the RTL match, mutants, bench, coverage, power, drop, electrical and
the rest). It had not ended: clocks, sdc, constrained and exceptions (its SS timing
audits) had not reported, so the run has no verdict. The project's scripts on its final database pass the four-state
reset, scan flush, rate switch, latency bounds and floorplan rules, and fail the
clock scripts on insertion only (358.5 ps at SS against 350).

Run r15c (runs/run-r15c.rst) is the last run whose complete sign-off ended (SIGNOFF
FAIL on a stale pending row, slack and routing open). Run r18 (runs/run-r18.rst)
reshapes the `clk_ll` tree's last two levels at the tree stage, for the insertion
target (358.5 ps at SS on r17's final database against 350; 17.9 ps off the latest sink
in the tree stage's own view); it has reached global routing (overflow 0). No run
is released after 1.0, and the integration notes still give r5's figures. Each open
item stands in `signoff/pending`.

## Targets and results

| target | limit | release 1.0 (run r5) | run r15c (r15 and the fix stage) | run r17 (first fix pass, then the second hold pass; neither sign-off run ended) | from |
|---|---|---|---|---|---|
| protocol flits per 1000 cycles, transmit and receive | at least 990 | 1000 and 1000 | same RTL | same RTL | bench workload run, commit 55debad |
| receive latency | at most 7 cycles | 4 (workload), 7 bound asserted in every run | same RTL; 7 and 14 bounds pass on the final netlist | same RTL; 7 and 14 bounds pass on the second pass's final netlist | bench, latency script |
| first replayed flit after a RETRY.Req | at most 14 cycles | 12 | same RTL | same RTL | bench |
| `clk_ll` insertion from the rate pin, SS | at most 350 ps, modes within 20 ps | 711 ps (open) | 359.2 ps (open; r15 355.5); TT 298.7, FF 269.9; modes 0.8 ps apart | 358.5 ps at SS (`rate_a`; `rate_b` 357.6), TT 295.6, FF 264.4, modes 0.9 ps apart (open), second pass's final database | clock scripts on the final database with its SPEF |
| `clk_ll` skew, SS | at most 80 ps | 232 ps (open) | 71.0 ps (r15 67.2) | 68.2 ps, second pass's final database | clock scripts |
| `clk_fab` skew, SS | at most 80 ps | passes | 10.8 ps | 2.3 ps | clock scripts |
| setup slack, sign-off, SS `rate_a` | 0 | -118.8 ps (open) | -4.3 ps on 7 east outputs (open; r15 -14.5 on 12); `rate_b` +272.8 | passes in every mode and corner, outputs included (both sign-off runs) | sign-off timing |
| hold slack, sign-off | 0 | -191.8 ps at SS, -195.5 at FF (open) | -6.3 ps at FF in `rate_a` and `rate_b`, -10.0 ps in `scan_shift`, 11 endpoints each (open; r15 +1.9 in the rate modes and -2.5 on one `scan_shift` endpoint) | passes in every mode and corner on the second pass (the first: -3.4 ps at SS in `scan_shift`, 1 endpoint) | sign-off timing |
| slew | Liberty's and the SDC's | 311 pins over at SS (open) | none over (r15: 4 pins, worst 336 ps against 320) | none over (electrical passes on both) | sign-off electrical |
| routing markers after the router | 0 | 22 (open) | 2 (open; the routing check fails on them), the upper staging macros' rdata[0], as on r13 and r15; run r17 (banks apart): 0 after the router, not yet through sign-off | 0 after the router on both passes (515 after the fix stage's first router, 0 after its marker round); the routing check passes on both | router's last round, routing check |
| DRC deck, LVS | clean | DRC clean, 6 LVS shorts (open) | both clean | both clean on both passes | sign-off decks |
| final netlist equal to the synthesized one, RTL match | proved | equal; RTL match open | both pass | both pass on both passes | sign-off equiv, rtl |
| global routing overflow | 0 | 756 | 0 | 0 | global routing |
| SLVT share | at most 32% | 6.07% | 11.52% of 92,605 standard cells | 11.42% of 93,235 standard cells | clock scripts |
| cells | at most 100,000 | 75,342 synthesized | 92,605 standard cells in the final database (r15's 8,875 hold buffers and the fix stage's 20 cells) | 93,235 standard cells in the second pass's final database | clock scripts, stage logs |
| die area | at most 51,900 um2 | 51,837 um2 (192.7 x 267.8 um), core 49,862 um2, 53.0% starting utilization | same floorplan | same die; staging banks 2.16 um apart | floorplan |
| macro area | at least 13,000 um2 | 13,247 um2 | same | same | LEF sizes |
| static drop at TT | 2.4% by design, 3% limit | 1.76% VDD, 1.43% VSS | 1.23% VDD, 1.30% VSS (the ir check passes) | 1.10% VDD, 1.18% VSS on both passes (ir passes) | sign-off ir |
| power at TT, workload | none set | 140.7 mW, 80.0 of it in the macros (estimate: the macros have only a typical view) | 146.9 mW (estimate, as for r5) | the power check passes on both passes; its figure was not read | sign-off power |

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
  routing, the flavour-swap ECO stage, the repair ECO stage (`fix`: a register on an
  output setup miss clocked one tree stage earlier, buffers beside the drivers of slow
  nets, delay cells at hold endpoints, planned one corner and one mode a session and
  routed again only where changed) and the GDS, each stage saved and redone only when
  its inputs' content changes.
- `make signoff`: `make final`, then the full `signoff run` and the project's own
  scripts (`scripts/own_checks.sh`: four-state reset, scan flush, rate switch and
  latency on the final netlist, clock insertion, skew and SLVT share, floorplan rules).
  It records the hashes of every file the run reads before and after it
  (`scripts/file_hashes.sh`), beside the run's folder. On run r15 `make final` ran
  from an empty folder (synthesis and floorplan taken over from run r14's, byte-equal)
  and `make signoff` then ran the complete sign-off and the scripts; the two were not
  one command, and the final stage was run again after the swap stage's fix. Run r15c
  took r15's routed database through the fix and final stages and then ran the
  target's sign-off and script steps (1 h 20 min for the sign-off at `-j 10`, 14 min for
  the scripts), in a worktree.
- `make handoff [HANDOFF_DIR=...]`: from the database and GDS that sign-off reads, the
  GDS, the netlist with and without supplies, the LEF abstract, the pin order file, the
  SPEF, one SDC per mode with the clocks at the pins, and a Liberty model for SS, TT and
  FF in each mode (and one per corner with mode groups), each checked against the
  committed SDC on the database (doc/integration.rst lists the views and their checks).
  It ran on r15's final database (the swap stage of 49c600d) and on r15c's.

## Open items

Each failing check stands in `signoff/pending` with its figure (the command takes one
list, so the testbench rows stand there too). The rows give run r17's figures.

- Sign-off: run r17's second hold pass has no complete sign-off run (the one begun
  was stopped at landing with clocks, sdc, constrained and exceptions unreported;
  the 23 checks that reported passed, slack and routing among them, whose rows are
  out of `signoff/pending`).
- `clk_ll` insertion: 358.5 ps at SS on run r17's final database (second pass) against
  350 (r15c 359.2, r13 344.2); skew 68.2 ps and the mode match pass. The late sinks sit under leaf buffers 85
  to 101 um from their level-4 buffer, which the tree builder left on the macros'
  edges; run r18's tree reshape takes 17.9 ps off the latest sink in the tree stage's
  view, and has not been routed.
- Run r18 at global routing reads -117.4 ps on one receive input path (six hold
  buffers on it; +40.0 ps with placement parasitics), and four more between -39 and
  -16 ps there; detailed routing has not run.
- The fix stage's router may stop on pins that the stage did not touch (DRT-1231, three
  times on r17, about 8 minutes each) and may leave markers on the nets it routes (515
  on r17); the stage now takes every named pin's net at once and ends with two rounds
  that route the marked nets again (0 markers on r17 after one).
- The tree stage's `scan_shift` hold repair (flow/shift_hold.tcl) held `test_mode`, and
  so every clock gate's SE, at 1, and OpenSTA then passed no clock to the gated
  registers. Since this change it holds the gates' SE at 0, as the fix stage's plans do:
  on run r18's tree-stage database it found 59 endpoints (48 before) and inserted 150
  delay cells (138 before), worst -62.4 ps before and +10.0 ps after (a trial in a
  scratch folder; no run has taken this stage end to end, and runs r17 and r18 were
  built with the earlier script).
- Sign-off counts an input port's budget from the register nearest the mean arrival,
  which it picks in its own extraction: on r17 at SS in `scan_shift` that register was
  5.9 ps earlier than the flow's, so port hold and setup keep a few picoseconds of
  margin in the flow's view.
- The synthesis hash covers the source paths, so a checkout in another folder
  synthesizes again and every stage after it runs again (the netlist carries the
  paths in its attributes).
- 53 clock-pin mutants of the clock gates are unobservable (testbench document,
  section Surviving mutants).
- OpenROAD's own drop estimate of the grid (19.5% on placement 5, 1.19% on r13) is
  unresolved against sign-off's figures.
- Hand-off views: the models are more pessimistic than the flat view by up to 17.7 ps on
  2,370 port-launched endpoints (release 1.0's views), because OpenSTA credits clock
  reconvergence only on a generated clock.

## RTL freeze

The RTL is frozen at commit 55debad (the copied read selects of the east output
stage, the last change that a run called for). A later RTL change needs a reason from
a report, a review or a failing test, given in its commit. The east output stage
(placed slack) and the clock gates' share of the tree (insertion) are the places
where such a reason may still come from.

## Release

Release 1.0 is commit b92b75e (tag `release-1.0`). It hands out
routed run r5 (RTL 55debad, the RTL freeze), not signed off: its complete sign-off run
ended SIGNOFF OPEN with the list of its day in `signoff/pending`. Its hand-off views were built again with
the release's scripts by `make handoff-views`, and every view check passed (102,
none failed; doc/integration.rst). The project's scripts ran again on r5's final netlist with the
release's scripts: the four-state reset, the scan flush, the rate switch and the
latency bounds (receive 7 cycles, replay 14) passed, and the clock checks and the
floorplan rules fail on r5.

No later run is released yet. `make handoff` built every view of r15's final database
(the swap stage of 49c600d) and of r15c's (`make -o .../final.odb handoff` in the
worktree of r15c), and all view checks passed on both; the integration notes still give
r5's figures (insertion per mode and corner, port timing, pin spans, power), and
neither run is better than r15 on every count. The pending list now gives run r15c's
figures.
