# Steatite-LL

Steatite-LL is the CXL.mem link layer of a x16 memory-expansion controller, in the
device role. It packs S2M NDR and DRS messages into 68-byte flits, unpacks M2S Req and
RwD messages from them, checks and generates the CRC-16, and runs link-layer retry with
a 256-entry replay buffer, one 528-bit flit per cycle each way at 1.125 GHz. It is one
flat ASAP7 block, `steatite_ll`, with nine SRAM macros (five `fakeram_256x128` for
replay, four `fakeram7_64x256` for DRS staging), in modes `rate_a`, `rate_b` and
`scan_shift`.

![routed layout of run r24](runs/run-r24-final.png)

Run r24 (runs/run-r24.rst) lays out the RTL of commit a050daf with the flow of commit
4ae3a06 by `make final` from an empty build folder (3 h 24 min), then the complete
`signoff run` (`-j 13 --record`, 68 min) with the project's scripts beside it. Its
verdict is **SIGNOFF PASS**: 28 checks passed, among them setup and hold in every mode
and corner (worst setup +9.0 ps at SS in `rate_a`, worst hold +1.1 ps at SS in
`scan_shift`), clocks (`clk_ll` port skew 40.3 ps at SS against 44.4), electrical,
routing with 0 markers, DRC, LVS, gate simulation, equivalence, the RTL match and
crossings. The project's scripts pass the four-state reset, the scan flush, the rate
switch, the latency bounds, the floorplan rules, skew (63.5 ps) and the SLVT share,
and fail on `clk_ll` insertion: 353.3 ps at SS against the specification's 350 (release
1.1 read 358.5). So the design is not yet signed off in the requirements' sense, and no
views have been built from r24.

Release 1.1 (commit 416a970, tag `release-1.1`) hands out routed run r17 after its second hold pass
(RTL 55debad, runs/run-r17.rst). Its complete `signoff run` (`-j 14`, 66 min) gave
**SIGNOFF PASS**: 28 checks passed, among them setup and hold in every mode and corner
(worst setup +1.3 ps at SS in `rate_a`, worst hold +2.4 ps at FF), routing with 0
markers, DRC, LVS, gate simulation, equivalence, the RTL match, crossings, clocks,
electrical and drop (1.10% VDD, 1.18% VSS). It was not signed off in the
requirements' sense either, for two reasons.

- The project's clock scripts fail on `clk_ll` insertion, 358.5 ps at SS against the
  specification's 350. Skew, the mode match, the SLVT share, the four-state reset,
  scan flush, rate switch, latency bounds and floorplan rules pass.
- r17 was not built by one `make signoff` from a clean checkout. Its second hold pass
  ran as `scripts/study/fix_pass2.sh` on the fix stage's database.

Run r19 (runs/run-r19.rst) is the first single `make signoff` from an empty build
folder, on the flow of commit b9ee831 (started on 2c59e08; the record says why): 4 h
10 min to the GDS, then the complete sign-off run. Its verdict is SIGNOFF FAIL on two
checks, each by a little: `slack`, one hold endpoint in `scan_shift` at FF at
-0.25 ps (`s2m_drs_data[236]` into the DRS staging port register), and `electrical`,
33 pins of one 92-load net at 338 ps against 320 at SS. Both come from the fix
stage's order: it plans on the swapped database and then routes the whole block
again, and nothing planned after that route.

Run r20 (runs/run-r20.rst) adds the touch-up stage (`touchup`, commit c2b6703): the
fix stage's plans again on the extraction of its own route, one corner and one mode a
session, and each planned hold endpoint's path made one flavour slower, with no wire
changed. `make signoff` in r19's build folder took r19's stages up to the fix stage
over by their hashes and ran the touch-up (11 min), the final stage and the complete
sign-off. Its verdict is SIGNOFF FAIL with `electrical` open (the slow net below) and
`slack` failed only on r19's pending row, which its hold fix made stale: every setup
and hold item passed in every mode and corner (worst setup +7.5 ps at SS, worst hold
+3.0 ps at FF; `port_line[236]` from -0.25 to +6.0 ps), and `signoff run --only
slack` with the row removed passed 63 of 63 items. The other 26 checks passed.
The slow net is left: twin buffers routed on the changed nets only kept 27 router
markers (two attempts, in the record), and the net's slew comes from its wire, not its
driver. The project's scripts on r20's final database: four-state reset, scan flush, rate switch,
latency bounds, clock scripts (`clk_ll` insertion 349.7 ps at SS, r19's wires and
clock cells unchanged; skew 63.7 ps; SLVT 11.58%) and floorplan rules pass, 6 of 6.

Run r21 (runs/run-r21.rst) lays out the RTL of commit c809b14, mended for four faults
at resets and link down, with the flow of r20, from an empty build folder: 3 h 22 min
to the GDS, then the complete sign-off run (63 min) with the project's scripts beside
it. Its verdict is SIGNOFF FAIL: 24 checks pass (crossings with the narrowed reset
waiver, equivalence, LVS, DRC, routing, gate simulation among them), and four do not.
`slack` fails on 21 endpoints in `scan_shift` at SS, up to -40.5 ps, on the reset
pin's bypass into the link layer's reset tree, which no flow stage times (r19 read
+121.3 ps there); every `rate_a` and `rate_b` item passes (setup +0.1 ps at SS, hold
+2.7 ps at FF). `electrical` is open, 149 slew pins at SS up to 610.8 ps, on nets that
the fix stage's drive edits weakened. `rtl` fails because synthesis re-encoded the
AHB slave's state, and `goals` because the searched floorplan came out at 51,905 um2
against 51,900. The last two are mended in the flow after the run (the kept state
encoding, checked with `--only rtl` on a floorplan database, and a fixed outline),
which run r22 has. The project's scripts pass 5 of 6: the clock scripts
fail on `clk_ll` insertion, 353.4 ps at SS against 350 (r19 349.7). No views were
built from r21.

Run r22 (runs/run-r22.rst) lays out the same RTL from an empty build folder with the
flow changes that r21 called for: the kept AHB state encoding, the fixed core outline,
a touch-up session that moves paths within the setup margin to SLVT at SS in
`scan_shift` before any hold session, and a fix-stage drive buffer at least twice as
strong as the driver it follows. Its stages took 3 h 51 min (the first tree stage
stopped on a new name of the tree's level-4 buffers, mended in 732527c), then the
complete sign-off run (-j 13) with the project's scripts beside it. Its verdict is SIGNOFF FAIL: 26 checks pass,
among them `rtl`, `goals`, `electrical` and every `scan_shift` item, r21's misses;
`slack` is open on one endpoint, -7.8 ps at SS in `rate_a` from the input
`m2s_req_ready`, whose path is all SLVT (the pending row was set before the run from
a one-corner session that read the same figure); `clocks` fails on `clk_ll` port skew
at SS (46.1 ps against 44.4, three port registers over, the latest under one late leaf). Hold passes
everywhere, by +0.3 ps at FF. The project's scripts pass 5 of 6; the clock scripts
fail on insertion, 372.5 ps at SS, and skew, 86.6 ps against 80, at the same leaf.
No views were built from r22.

Run r23 (runs/run-r23.rst) is an ECO from r22's routed database (a copy of its build
folder; stages up to the swap stage taken over by their hashes) with two more fix-stage
edits (commit 7a51a60): `m2s_req_ready`'s input buffer, which stood 141 um from its
pin, moved beside it, and 52 leaf stage buffers of late free flops made BUFx8. The
first mended r22's setup miss (+8.4 ps at SS in the touch-up's view, from -7.8). The
second made hold fail at FF: the legalizer moved the larger stages beside the west
port edge up to 14 um from their flops, whose clocks then came later (33 ps at FF
at `r1_flit[505]`), and 46 hold endpoints at FF in `rate_a` stayed within the margin,
the worst at -16.7 ps, with no cell left for the touch-up to slow; the clock scripts
read insertion 396.9 ps and skew 110.7 ps at SS (r22 372.5 and 86.6). Its complete
sign-off run gave SIGNOFF FAIL on `slack` (hold at FF, -16.7 ps in the rate modes and
-25.5 ps in `scan_shift`; setup passed everywhere), `clocks` (port skew 70.4 ps at SS)
and `record` (the run did not write its figures); 26 checks passed.
The stage edit is taken out of the fix stage after the run (its plan lines are
reported and left), and run r24 is the first `make final` with that stage. A clock
tune stage between routing and the swap (`make tune`, below) was tried first and did
not finish.

Run r24 takes the RTL of a050daf (the register hold of a rate switch now covers only
the last drain cycle and the wait for the new clock, so STATUS.SWITCHING shows a
switch again) and one flow change: the free flops' leaf stage buffers are BUFx4f,
which take 28 to 31 ps at SS where the ICGx5 gate copies take 30 to 33 and BUFx4 took
37 to 41. Insertion went from 372.5 to 353.3 ps, skew from 86.6 to 63.5 ps and the
port skew from 46.1 to 40.3 ps, and the fix stage's pin edit had nothing to do (setup
+9.0 ps at SS). Its latest sink now hangs on a leaf buffer of the tree, not on a stage.

Run r18 (runs/run-r18.rst) reshaped the `clk_ll` tree's last two levels for the
insertion limit (17.9 ps off the latest sink in the tree stage's view), but routed it
reads 363.8 ps at SS, 5.3 ps over r17, and its fix stage left 187 router markers, so
it was not taken to sign-off. Release 1.0 (run r5) stays as the first hand-off. Each open item stands in
`signoff/pending`.

## Targets and results

| target | limit | release 1.0 (run r5) | run r15c (r15 and the fix stage) | release 1.1, run r17 (second hold pass, SIGNOFF PASS) | run r24 (RTL a050daf, SIGNOFF PASS) | from |
|---|---|---|---|---|---|---|
| protocol flits per 1000 cycles, transmit and receive | at least 990 | 1000 and 1000 | same RTL | same RTL | 1000 and 1000 (RTL a050daf) | bench workload run, commit 55debad |
| receive latency | at most 7 cycles | 4 (workload), 7 bound asserted in every run | same RTL; 7 and 14 bounds pass on the final netlist | same RTL; 7 and 14 bounds pass on the second pass's final netlist | 4 (workload); 7 and 14 bounds pass on the final netlist | bench, latency script |
| first replayed flit after a RETRY.Req | at most 14 cycles | 12 | same RTL | same RTL | 12 | bench |
| `clk_ll` insertion from the rate pin, SS | at most 350 ps, modes within 20 ps | 711 ps (open) | 359.2 ps (open; r15 355.5); TT 298.7, FF 269.9; modes 0.8 ps apart | 358.5 ps at SS (`rate_a`; `rate_b` 357.6), TT 295.6, FF 264.4, modes 0.9 ps apart (open), second pass's final database | 353.3 ps at SS (`rate_a`; `rate_b` 352.5), TT 289.2, FF 257.1, modes 0.8 ps apart (open) | clock scripts on the final database with its SPEF |
| `clk_ll` skew, SS | at most 80 ps | 232 ps (open) | 71.0 ps (r15 67.2) | 68.2 ps, second pass's final database | 63.5 ps | clock scripts |
| `clk_fab` skew, SS | at most 80 ps | passes | 10.8 ps | 2.3 ps | 1.9 ps | clock scripts |
| setup slack, sign-off, SS `rate_a` | 0 | -118.8 ps (open) | -4.3 ps on 7 east outputs (open; r15 -14.5 on 12); `rate_b` +272.8 | +1.3 ps (`rx_flit_data[478]` into the receive front end), outputs +3.1 ps; passes in every mode and corner | +9.0 ps (a transmit clock gate's enable); passes in every mode and corner | sign-off timing |
| hold slack, sign-off | 0 | -191.8 ps at SS, -195.5 at FF (open) | -6.3 ps at FF in `rate_a` and `rate_b`, -10.0 ps in `scan_shift`, 11 endpoints each (open; r15 +1.9 in the rate modes and -2.5 on one `scan_shift` endpoint) | +2.4 ps at FF, +9.7 ps at SS in `scan_shift`; passes in every mode and corner (the first pass: -3.4 ps at SS in `scan_shift`, 1 endpoint) | +1.1 ps at SS in `scan_shift`, +2.2 ps at FF; passes in every mode and corner | sign-off timing |
| slew | Liberty's and the SDC's | 311 pins over at SS (open) | none over (r15: 4 pins, worst 336 ps against 320) | none over (electrical passes on both) | none over (electrical passes) | sign-off electrical |
| routing markers after the router | 0 | 22 (open) | 2 (open; the routing check fails on them), the upper staging macros' rdata[0], as on r13 and r15; run r17 (banks apart): 0 after the router, not yet through sign-off | 0 after the router on both passes (515 after the fix stage's first router, 0 after its marker round); the routing check passes on both | 0 after the router and after the fix stage's route of the whole block; the routing check passes | router's last round, routing check |
| DRC deck, LVS | clean | DRC clean, 6 LVS shorts (open) | both clean | both clean on both passes | both clean | sign-off decks |
| final netlist equal to the synthesized one, RTL match | proved | equal; RTL match open | both pass | both pass on both passes | both pass | sign-off equiv, rtl |
| global routing overflow | 0 | 756 | 0 | 0 | 0 | global routing |
| SLVT share | at most 32% | 6.07% | 11.52% of 92,605 standard cells | 11.42% of 93,235 standard cells | 10.76% of 92,613 standard cells | clock scripts |
| cells | at most 100,000 | 75,342 synthesized | 92,605 standard cells in the final database (r15's 8,875 hold buffers and the fix stage's 20 cells) | 93,235 standard cells in the second pass's final database | 92,613 standard cells in the final database | clock scripts, stage logs |
| die area | at most 51,900 um2 | 51,837 um2 (193.5 x 267.8 um), core 49,862 um2, 53.0% starting utilization | same floorplan | same die; staging banks 2.16 um apart | same die | floorplan |
| macro area | at least 13,000 um2 | 13,247 um2 | same | same | same | LEF sizes |
| static drop at TT | 2.4% by design, 3% limit | 1.76% VDD, 1.43% VSS | 1.23% VDD, 1.30% VSS (the ir check passes) | 1.10% VDD, 1.18% VSS on both passes (ir passes) | 1.32% VDD, 1.32% VSS (ir passes) | sign-off ir |
| power at TT, workload | none set | 140.7 mW, 80.0 of it in the macros (estimate: the macros have only a typical view) | 146.9 mW (estimate, as for r5) | 147.1 mW, 79.2 of it in the macros (estimate, as for r5) | 148.2 mW (estimate, as for r5) | sign-off power |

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
  routing, the flavour-swap ECO stage (setup swaps on paths within 5 ps of failing),
  the repair ECO stage (`fix`: a register on an output setup miss clocked one tree
  stage earlier, a hold buffer taken out of an input's setup path where the fast
  corner keeps the hold margin, buffers beside the drivers of slow nets, delay cells at
  hold endpoints, a port's far buffer on a setup path within the margin moved beside
  its pin, planned one corner and one mode a session (leaf stage buffers clocking
  flops more than 30 ps after the mean arrival are reported and left; run r23 made
  them one size larger, which failed); a slow net's new buffer is at least twice as
  strong as its driver; then the whole block
  routed again inside its guides and the flavour swap run once more), the touch-up
  stage (`touchup`: the same plans on the extraction of that route; first, at SS in
  `scan_shift`, the paths within the setup margin moved to SLVT, since no earlier
  stage times the asynchronous inputs through the reset bypass; then hold endpoints'
  paths one flavour slower; no wire changed; then the flavour swap) and the GDS, each
  stage saved and redone only when its inputs' content changes.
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
  the scripts), in a worktree. For run r17's second hold pass the target's sign-off and
  script steps ran on the final database (66 min at `-j 14`, the scripts beside it). Run r19
  is the first run of the whole target from an empty build folder (`make signoff
  SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`, 13:35 to 19:25; the scripts, one after another, took 26 min). Run r21
  ran `make final` from an empty folder (3 h 22 min) and then the target's later steps
  by hand, the scripts beside the sign-off run (63 min at `-j 13`; the scripts 17 min).
- `make handoff [HANDOFF_DIR=...]`: from the database and GDS that sign-off reads, the
  GDS, the netlist with and without supplies, the LEF abstract, the pin order file, the
  SPEF, one SDC per mode with the clocks at the pins, and a Liberty model for SS, TT and
  FF in each mode (and one per corner with mode groups), each checked against the
  committed SDC on the database (doc/integration.rst lists the views and their checks).
  It ran on r15's final database (the swap stage of 49c600d), on r15c's and on r17's
  (release 1.1, 10.4 min, all 102 view checks pass).

Three ECO scripts that the current layout does not use stay in the tree, outside
`make final` and CI: `make eco` (flow/eco.tcl, the buffering ECO stage, last run on
run r13 at commit 963a533, where it stopped in its setup repair),
`scripts/study/fix_pass2.sh` (the second hold pass of run r17, release 1.1's
database, run at commit 842dd1e) and `make tune` (flow/clock_tune.tcl, the clock
tune stage, run on r22's routed database at commit 5428af4: its view went from 401.2
to 391.4 ps, and its router on the changed clock nets kept 2,498 markers and was
stopped; runs/run-r23.rst).

## Open items

Each failing check stands in `signoff/pending` with its figure (the command takes one
list, so the testbench rows stand there too). Each row names the run whose figure it gives.

- Run r24 (RTL a050daf) gives SIGNOFF PASS, and the clock scripts fail on `clk_ll`
  insertion only: 353.3 ps at SS against 350, under the tree's leaf buffer
  `clkbuf_leaf_23`. The stage buffers no longer set the latest sinks, so the next few
  picoseconds must come from the tree above them. Its SS hold in `scan_shift` passes
  by 1.1 ps at a scan input, which the touch-up stage had no cell left to slow.
- Run r24 is the first layout from an empty build folder whose complete sign-off run
  gave SIGNOFF PASS; its `make signoff` steps after `make final` ran by hand, with the
  scripts beside the sign-off run (runs/run-r24.rst).
- `clk_ll` insertion moves with each placement and route: 358.5 ps at SS on run r17
  (release 1.1), 349.7 on r19 and r20, 353.4 on r21, 372.5 on r22 and 353.3 on r24
  (`clk_ll_insertion` in `signoff/pending`).
- The fix stage's incremental router left markers: r17's 515 went to 0 in a marker
  round, r18's 187 stayed through both rounds, on long halves of nets that the stage's
  new cells split, which global routing put in corridors one gcell wide. Since
  2c59e08 the stage routes the whole block again inside its guides after the edits: on
  a study of r18's edits and on r19 the router ended at 0 markers (10 rounds, 61 min
  at 12 threads on r19), at the cost of the figures' drift noted above.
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

The RTL is frozen at commit a050daf. It changed after the freeze of 55debad (the
copied read selects of the east output stage) for four faults at resets and link
down, each given in commit c809b14: an AHB access at the clk_fab edge that ends the AHB
slave's reset, the two domains' copies of each other's reset read as data without
a synchronizer on their assertion (new unit `reset_copy`), and `tx_flit_valid`
falling at link down with no transfer. It changed once more in a050daf, for a fault
of that mend: the register hold lasted as long as the ports were closed, so a STATUS
read during a rate switch waited until they reopened and read SWITCHING 0; it now
covers only the last drain cycle and the wait for the new clock. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit.

## Release

Both releases carry the RTL before commit c809b14, with its four faults at resets
and link down; no views have been built from a later run.

Release 1.1 is commit 416a970 (tag `release-1.1`). It hands out routed run r17 after its
second hold pass (RTL 55debad), whose complete sign-off run gave SIGNOFF PASS (28
checks passed). The project's scripts on its final netlist pass the four-state reset,
the scan flush, the rate switch, the latency bounds (receive 7 cycles, replay 12 of
14) and the floorplan rules. The clock scripts fail on `clk_ll` insertion (358.5 ps at
SS against 350), which stays open in `signoff/pending`. `make handoff` built every view
from the database and GDS that the sign-off run read, and all 102 view checks passed.
The integration notes give r17's figures.

Release 1.0 is commit b92b75e (tag `release-1.0`). It handed out routed run r5, not
signed off: its complete sign-off run ended SIGNOFF OPEN, with routing, LVS, setup,
hold, clock skew, slew and the RTL match open (runs/routing-5.rst). Its views passed
all 102 checks, and the project's scripts on r5's final netlist passed the four-state
reset, the scan flush, the rate switch and the latency bounds, while the clock checks
and the floorplan rules failed.
