Steatite-LL runs
================

Each row is a run of the flow on the full RTL, read at SS in ``rate_a`` with
placement parasitics, with ideal clocks up to placement and propagated clocks after
the tree. Hold, overflow and DRC are not read before the clock tree and routing. The
records beside this file give the paths and the pictures.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS, ps
     - TNS, ns
     - hold
     - overflow
     - DRC
     - cell area, um2
     - record
   * - placement 1
     - RTL with the gated registers and heads, CRC from the pins
     - detailed placement
     - -183
     - -12.5
     - not read
     - not read
     - not read
     - not read
     - placement-2.rst
   * - placement 2
     - c43fbea
     - detailed placement
     - -101
     - -4.3
     - not read
     - not read
     - not read
     - 15,426 (77,995 cells) and 13,247 of macros
     - placement-2.rst
   * - placement 3
     - a070555 (reverted)
     - detailed placement
     - -135
     - -5.8
     - not read
     - not read
     - not read
     - 15,407 (78,395 cells) and 13,247 of macros
     - placement-3.rst

   * - placement 4
     - a2a0669
     - detailed placement (after a legalization failure), then a clock tree study
     - -180
     - -87.9
     - not read
     - not read
     - not read
     - 79,840 cells at legalization
     - placement-4.rst
   * - placement 5
     - 55debad
     - routed to GDS as run r5 (20 router rounds), then the complete sign-off run
     - -83 placed, -41.6 after the tree and repair, -134 at global routing; sign-off -118.8 (SS, ``rate_a``)
     - -4.3 placed, -0.57 after repair, -7.2 at global routing
     - not repaired; sign-off -191.8 ps at SS (9,994 endpoints), -195.5 at FF
     - 756 after global routing
     - 22 router markers left (39,475 after the first round); sign-off routing and LVS fail on them
     - 79,849 cells placed, 85,042 standard cells routed
     - placement-5.rst, routing-5.rst
   * - placement 6
     - 55debad (flow b0d1dc8)
     - global routing
     - -77 placed, -0.5 after placement repair, -46 after the tree and repair, -180 at global routing
     - -5.6 placed, -0.0006 after repair, -1.26 after the tree, -19.7 at global routing
     - not repaired
     - 788 after global routing
     - not routed
     - 79,556 cells placed
     - placement-6.rst
   * - placement 7
     - 55debad (flow 903df29)
     - global routing; detailed routing started at the end of the session
     - -120 placed, -0.3 after placement repair, -40.8 after the tree and repair, -38.5 after repair at global routing
     - -7.0 placed, -0.0003 after repair, -0.70 after the tree, -0.055 at global routing
     - not repaired
     - 0 after global routing
     - not reached
     - 79,074 cells placed
     - placement-7.rst
   * - placement 8 (run r8)
     - 55debad (flow 9742588)
     - global routing, stopped in its setup repair
     - -100.6 placed, -13.45 after placement repair, -64.3 after the tree and repair, -686.6 at global routing before repair
     - -9.6 placed, -0.040 after repair, -0.41 after the tree
     - not repaired
     - 355 after global routing
     - not routed
     - 84,796 instances at global placement, with taps and macros
     - placement-8.rst
   * - run r9 (placement 8's database)
     - 55debad (flow 122c47d)
     - global routing
     - -64.3 after the tree and repair, -71.8 after repair at global routing
     - -0.50 after the tree, -0.82 at global routing
     - 6,962 hold buffers by the repair's message (the database not counted); +7.6 ps after the tree, -96.8 at global routing (flow's mixed view); at one corner 1,742 inputs missed at FF and 5 at SS, by a study script that read the port budgets from the ideal edge (corrected in run r11)
     - 200 after global routing
     - not routed
     - 84,796 instances at global placement, with taps and macros
     - run-r9.rst
   * - placement 9 (run r10)
     - 55debad (flow 0246df6)
     - global routing
     - -125.9 placed, -3.8 after placement repair, -32.2 after the tree and repair, -161.4 after repair at global routing
     - -18.2 placed, -0.010 after repair, -0.13 after the tree, -1.02 at global routing
     - 16,618 hold buffers in the database (7,915 by the repair's message); +9.4 ps after the tree, -82.9 at global routing (flow's mixed view)
     - 278 after global routing
     - not routed
     - not counted
     - placement-9.rst
   * - run r11 (placement 9's database)
     - 55debad (flow fce66b5)
     - global routing
     - -148.8 after the tree and repair (a scan input path), -305.4 after repair at global routing (one net; next -65.2)
     - -0.55 after the tree, -0.54 at global routing
     - 7,452 hold buffers in the database; +7.1 ps after the tree, -9.5 at global routing (flow's mixed view)
     - 47 after global routing
     - not routed
     - not counted
     - run-r11.rst
   * - placement 11
     - 55debad (flow 98e0876)
     - global routing, stopped during its repair
     - -149.1 placed, -37.8 after placement repair, -102.7 after the tree and repair, -190.1 before repair at global routing
     - -21.9 placed, -0.20 after repair, -2.76 after the tree, -16.9 before repair at global routing
     - 8,055 hold buffers in the database; +9.6 ps after the tree (flow's mixed view)
     - 540 after global routing (east port column beside the staging pair)
     - not routed
     - not counted
     - placement-11.rst
   * - run r12 (placement 9's database)
     - 55debad (flow 281ea94)
     - global routing
     - -144.9 after the tree and repair, -153.6 after repair at global routing (one output net; next -67.8)
     - -0.81 at global routing
     - 6,603 hold buffers and 1,036 for scan_shift; +7.0 ps after the tree, scan_shift +10.0 after its repair, -11.0 at global routing (flow's view)
     - 39 after global routing
     - not routed
     - 91,244 standard cells after the tree stage
     - run-r12.rst
   * - placement 12 (make place from a clean folder)
     - 55debad (flow 281ea94)
     - detailed placement
     - -12.3 after placement repair
     - -0.11 after repair
     - not read
     - not read
     - not routed
     - 79,513 cells at the early check
     - this table; the floorplan check and signoff --early pass
   * - run r13 (placement 12, ``make final`` in its folder)
     - 55debad (flow 281ea94, final stage 616a1ce)
     - routed to GDS (20 router rounds), sign-off timing, layout, decks and logic groups
     - -16.9 after repair at global routing; sign-off -30.1 at SS ``rate_a``
     - -0.09 at global routing
     - 6,362 hold buffers and 781 for scan_shift; sign-off -1.6 ps at SS, -6.6 at FF
     - 50 after global routing
     - 2 markers after the router; LVS clean
     - 90,643 standard cells after the tree stage
     - run-r13.rst; its netlist has seven gates rewired by the chain reorder, so it is not released
   * - run r14 (placement 12 rebuilt from an empty folder on a new machine, ``make final``)
     - 55debad (flow 6c4e1ed)
     - stopped in detailed routing's second round, for run r15
     - -93.0 after the repairs at global routing (read select copies)
     - -2.71 at global routing
     - 6,361 and 781 for scan_shift, 132 at global routing; +10.0 ps at global routing
     - 57 after global routing
     - 41,033 markers after the first round
     - not read
     - run-r14.rst
   * - run r15 (placement 13: east pins beside the staging pair on M6, ``make final``)
     - 55debad (flow 03c94bb)
     - routed to GDS, flavour-swap ECO, complete sign-off run (``make signoff``)
     - -28.7 after repair at global routing, -19.0 in the flow view after the swap ECO; sign-off -14.5 at SS ``rate_a`` (12 east outputs)
     - -0.27 at global routing, -0.13 after the swap ECO
     - 7,151 and 598 for scan_shift, 1,126 at global routing; sign-off +1.9 ps at FF in ``rate_a`` and ``rate_b``, -2.5 ps at FF in ``scan_shift`` (one endpoint)
     - 0 after global routing
     - 2 markers after the router (the staging macros' rdata[0], as r13)
     - 92,585 standard cells in the final database
     - run-r15.rst; equiv and rtl pass, the project's final-netlist scripts pass
   * - run r16 (placement 14: staging banks 0.54 um apart, ``make grt``, then ``make signoff``)
     - 55debad (flow 200c4b2)
     - stopped in detailed routing's first round (DRT-0255 at the upper west staging macro's pins, off the M4 tracks)
     - -3.1 after the repairs at global routing
     - -0.003 at global routing (the repair table's end TNS)
     - 1,115 at global routing; +10.0 ps there
     - 0 after global routing
     - not routed
     - not read
     - run-r16.rst
   * - run r15c (run r15's routed database through the fix stage of 367cfeb, then the final stage)
     - 55debad (flow 367cfeb)
     - routed to GDS, fix ECO, complete sign-off run and the project's scripts (as ``make signoff`` runs them)
     - sign-off -4.3 at SS ``rate_a`` (7 east outputs from RwD select copies 16 and 19; r15's 12 from request select copy 1 pass)
     - -0.02 at SS ``rate_a`` (sign-off, 7 endpoints)
     - 11 delay cells added; sign-off -6.3 ps at FF in ``rate_a`` and ``rate_b``, -10.0 ps in ``scan_shift`` (11 endpoints each, under the leaves that the twins slowed)
     - 0 (r15's)
     - 2 markers after the stage's router (r15's two at the staging macros' rdata[0]); the ECO added none
     - 92,605 standard cells (r15's and 20 new)
     - run-r15c.rst; electrical passes (r15: 4 slew pins)
   * - run r17 (placement 15: staging banks 2.16 um apart, ``make grt``, then ``make route``, then the swap and fix stages)
     - 55debad (flow 767c64d; fix stage 87774c8, marker rounds ec958c8, second hold pass 842dd1e)
     - routed to GDS through the fix stage and its marker rounds; first complete sign-off run stopped after 1 h 45 min (SS timing audits unfinished); second hold pass, its complete sign-off run SIGNOFF PASS (28 checks, 66 min), the project's scripts (insertion fails, 358.5 ps at SS); release 1.1
     - +4.2 after the repairs at global routing (25 ps margin read); +0.6 in the flow view after the swap ECO; sign-off +1.3 at SS ``rate_a``, passes in every mode and corner
     - 0 (sign-off)
     - 7,879 in the tree stage, 179 for scan_shift, 1,281 at global routing; fix stage 39 delay cells; first sign-off: FF passes, -3.4 ps at SS in ``scan_shift`` on one endpoint; second pass 4 delay cells, sign-off +2.4 ps at FF, +9.7 ps at SS in ``scan_shift``
     - 0 after global routing
     - 0 after the router's 8th round; the fix stage's router left 515, its marker rounds 0; the routing check passes (its stale pending row failed it)
     - 93,235 standard cells in the final database; cell area 17,552 um2 (sign-off)
     - run-r17.rst
   * - run r18 (placement 15 again, the tree reshaped, ``make -o .../placed.odb final`` in a worktree)
     - 55debad (flow d1a7097, fix stage of c5f5ced)
     - routed to GDS through the swap and fix stages; the fix stage's router left 187 markers; not signed off
     - -1.85 after the tree stage's repair; -117.4 in the report after global routing's hold repair; -143.3 after detailed routing, +0.2 after the swap stage (flow view)
     - 0 after the swap stage (flow view)
     - 6,927 in the tree stage, 138 for scan_shift, 793 at global routing; fix stage 33 delay cells
     - 0 after global routing
     - 0 after the router's 9th round; 187 after the fix stage and both its marker rounds
     - insertion 363.8 ps at SS (r17 358.5), skew 75.1 ps
     - run-r18.rst
   * - run r19 (one ``make signoff`` from an empty build folder in /work/main)
     - 55debad (flow b9ee831, started on 2c59e08)
     - routed to GDS in 4 h 10 min; complete sign-off run SIGNOFF FAIL on ``slack`` and ``electrical`` (the rest passes); the project's scripts
     - -29.3 after global routing's repairs; -47.5 after detailed routing, -4.3 after the swap stage (flow view); +6.4 after the fix stage (flow view); sign-off +12.6 at SS ``rate_a``, passes in every mode and corner
     - 0 (sign-off)
     - 150 for scan_shift in the tree stage, 1,474 at global routing; fix stage 55 delay cells, 2 hold buffers taken out; sign-off +3.0 ps at FF in the rate modes, -0.25 ps at FF in ``scan_shift`` (1 endpoint)
     - 0 after global routing
     - 0 after the router's 9th round; the fix stage's route of the whole block 0 after its 10th; the routing check passes
     - 92,463 standard cells, cell area 17,497 um2 (sign-off); insertion 349.7 ps at SS (passes), skew 63.7 ps
     - run-r19.rst; electrical fails on 33 pins of one net (338.1 ps at SS)
   * - run r20 (``make signoff`` in run r19's build folder with the touch-up stage; r19's stages to the fix stage taken over by hash)
     - 55debad (flow c2b6703)
     - touch-up (flavour swaps at 8 hold endpoints, no wire changed), final stage, complete sign-off run SIGNOFF FAIL on a stale pending row of ``slack`` (every timing item passes) with ``electrical`` open; the project's scripts
     - sign-off +7.5 at SS ``rate_a`` (output), +12.6 from inputs; passes in every mode and corner
     - 0 (sign-off)
     - r19's and 9 input buffers made RVT; sign-off +3.0 ps at FF in every mode, ``port_line[236]`` +6.0 ps (r19 -0.25)
     - 0 after global routing (r19's)
     - r19's wires; the routing check passes
     - 92,463 standard cells (r19's); the project's scripts pass 6 of 6 (insertion 349.7 ps at SS, skew 63.7 ps)
     - run-r20.rst; electrical open on 33 pins of net16412 (338.1 ps at SS); two touch-up attempts with routed edits kept 65 and 27 router markers
   * - run r21 (``make final`` from an empty build folder, then the sign-off run and the scripts side by side)
     - c809b14 (flow c2b6703)
     - routed to GDS in 3 h 22 min; complete sign-off run SIGNOFF FAIL on ``slack``, ``rtl`` and ``goals`` with ``electrical`` open; the project's scripts 5 of 6
     - -48.7 after global routing's repairs; -74.5 after detailed routing, -12.0 after the swap stage, +3.2 after the fix stage (flow view); sign-off +0.1 at SS ``rate_a`` (output), -40.5 in ``scan_shift`` at SS (21 endpoints, the reset bypass)
     - 0 in ``rate_a``, -0.24 in ``scan_shift`` at SS (sign-off)
     - 7,149 in the tree stage, 632 for scan_shift, 1,184 at global routing; fix stage 28 delay cells; sign-off +2.7 ps at FF
     - 0 after global routing
     - 0 after the router's 8th round; the fix stage's route of the whole block 0 after its 8th; the routing check passes
     - 93,073 standard cells, cell area 17,598 um2, die 51,905 um2 (over 51,900); insertion 353.4 ps at SS (fails), skew 61.7 ps
     - run-r21.rst; electrical open on 149 pins (610.8 ps at SS, nets weakened by the fix stage's drive edits); ``rtl`` fails on the re-encoded AHB slave state
   * - run r22 (``make final`` from an empty build folder, then the sign-off run and the scripts side by side)
     - c809b14 (flow 732527c)
     - routed to GDS in 3 h 51 min of stages; complete sign-off run SIGNOFF FAIL on ``clocks`` (port skew, 46.1 ps against 44.4) with ``slack`` open (-7.8 ps, one endpoint); the project's scripts 5 of 6
     - -146.3 and -30.8 at placement; -180.1 after global routing's repairs (two-corner view); -157.6 after detailed routing, -17.7 after the swap stage, -2.8 after the fix stage (flow view); sign-off -7.8 at SS ``rate_a`` (``m2s_req_ready``, the pending row), +84.7 in ``scan_shift`` at SS
     - -7.8 ps (one endpoint, sign-off)
     - 7,871 in the tree stage, 171 for scan_shift, 1,519 at global routing; fix stage 10 delay cells, 24 taken out; sign-off +0.3 ps at FF
     - 0 after global routing
     - 0 after the router's last round; the fix stage's route of the whole block 0 after 12 rounds; the routing check passes
     - 93,454 standard cells, die 51,837 um2; insertion 372.5 ps at SS (fails), skew 86.6 ps (fails)
     - run-r22.rst; ``rtl``, ``goals``, ``electrical`` and ``scan_shift`` setup, r21's misses, pass
   * - run r23 (an ECO: r22's build folder, the fix stage with a pin buffer move and larger leaf stage buffers, commit 7a51a60)
     - c809b14 (flow 7a51a60)
     - r22's routing; fix, touch-up and final stages again (1 h 24 min); complete sign-off run SIGNOFF FAIL on ``slack`` (hold at FF) and ``clocks`` (port skew 70.4 ps), and ``record`` (not written); the project's scripts 5 of 6
     - touch-up views: SS ``rate_a`` setup +8.4 at ``m2s_req_ready`` (r22 -7.8), SS ``scan_shift`` +89.7
     - 0 (setup passes in every mode and corner at sign-off)
     - r22's, fix stage 10 delay cells, 24 taken out; sign-off -16.7 ps at FF in the rate modes (14 endpoints), -25.5 ps in ``scan_shift`` (53), at ``r1_flit[505]``
     - 0 (r22's)
     - the fix stage's route of the whole block 0 after 15 iterations
     - 93,454 standard cells; insertion 396.9 ps at SS (fails), skew 110.7 ps (fails)
     - run-r23.rst; the stage buffers' edit made hold fail at FF and is taken out after the run
   * - run r24 (``make final`` from an empty build folder, then the sign-off run and the scripts side by side)
     - a050daf (flow 4ae3a06)
     - routed to GDS in 3 h 24 min of stages; complete sign-off run SIGNOFF PASS (28 checks); the project's scripts 5 of 6 (insertion)
     - -162.1 and -7.1 at placement; -26.1 after detailed routing, -5.3 after the swap stage, +9.0 after the fix stage (flow view); sign-off +9.0 at SS ``rate_a``, +27.3 in ``scan_shift`` at SS
     - 0 (sign-off)
     - 6,876 in the tree stage, 340 for scan_shift, 1,137 at global routing; fix stage 132 delay cells, 2 taken out; sign-off +1.1 ps at SS in ``scan_shift``, +2.2 at FF
     - 0 after global routing
     - 0 after the router's last round; the fix stage's route of the whole block 0 after 12 rounds; the routing check passes
     - 92,613 standard cells, cell area 17,588 um2, die 51,837 um2; insertion 353.3 ps at SS (fails), skew 63.5 ps
     - run-r24.rst; leaf stage buffers BUFx4f; port skew 40.3 ps at SS (r22 46.1)

The floorplan and power grid studies on a development netlist are in
``2026-12-23-channels.rst`` and ``2026-12-23-grid-drop.rst``, the clock tree
study in ``2026-12-23-clock-tree.rst``, the first runs of the clock scripts in
``2026-12-24-clock-checks.rst``, and the tree-only experiments that set today's clock
network in ``clock-structure.rst``.

Stage times
-----------

Wall times of the last runs of each stage, from the ORFS logs and file dates, to size
``make signoff`` (the target is about 6.5 hours from a clean checkout):

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
     - run
   * - synthesis
     - 8
     - 4.3 min
     - placement 11
   * - floorplan, macros (7.2 min), taps, grid
     - 8
     - 9.8 min
     - placement 11
   * - global placement (20.0 min), resize, detailed placement, setup repair (25.4 min)
     - 4
     - 51.3 min
     - placement 11
   * - tree stage with the chain reorder and both repairs
     - 8
     - 34.3 min
     - placement 11
   * - hold repair in ``scan_shift``
     - 4
     - about 3 min
     - trial on run r11's database
   * - global routing with its repairs
     - 8
     - 30.8 min
     - run r11
   * - detailed routing, first round
     - 8
     - 54.6 min (38,617 markers, 38.5 GB peak)
     - run r11
   * - detailed routing, 20 rounds
     - 12
     - 97.5 min (2 markers left, 43.9 GB peak)
     - run r13
   * - tree stage with the chain reorder and both repairs
     - 8
     - 33.6 min
     - run r13
   * - hold repair in ``scan_shift``
     - 8
     - about 4 min
     - run r13
   * - global routing with its repairs
     - 8
     - about 29 min
     - run r13
   * - final stage (renames, fill, final report, GDS)
     - 8
     - about 19 min (final report 13.4 min)
     - run r13
   * - detailed routing, 20 rounds
     - 12
     - 4 h 03 min
     - run r5
   * - complete ``signoff run``
     - ``-j 6``, beside other runs
     - 3 h 57 min
     - run r5

Run r15 on the machine of 2026-12-25 (a new one; the stage wall times of the tables
above are from the earlier machine):

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - wall time
   * - synthesis
     - 1 to 8
     - 2.8 min (run r14, byte-equal)
   * - floorplan
     - 8
     - 4.5 min (run r14, byte-equal)
   * - placement
     - 4
     - 16.6 min
   * - tree stage
     - 8
     - 15.4 min (beside run r14's router); run r18 27.5 min with the reshape (401 s), beside run r17's router
   * - hold repair in ``scan_shift``
     - 8
     - 2.1 min
   * - global routing with slew, setup and hold repair
     - 8
     - 38.5 min (hold repair 15.9)
   * - detailed routing
     - 12
     - 66.9 min (43.2 GB peak); run r17 54.9 min, 0 markers after 8 rounds; run r18 53.2 min (43.7 GB), 0 after 9
   * - flavour-swap ECO
     - 8
     - 4.7 min
   * - fix ECO (run r15c): plans, then edits and the router
     - 4 (plans), 12 (router)
     - 43 min (plans 4 min; the router ran twice, 8 min to its DRT-1231 stop and 24.5 min after, 44.9 GB peak); run r17 64 min (plans 4 min, three DRT-1231 stops of about 8 min, the router 23.2 min, 515 markers left) and its marker round 34 min (router 28.4 min, 45.9 GB peak); run r18 86 min (one DRT-1231 stop, two marker rounds of about 20 min that kept 187 markers)
   * - final stage
     - 8
     - 8.3 min (7 min on r15c)
   * - complete sign-off run and the project's scripts
     - 10
     - 1 h 20 min and 14 min (run r15c; r15's at 12 had not ended after 1 h 35 min beside other runs); run r17's second pass 66 min at 14 with the scripts beside it

Run r19 measured the whole target in one command from an empty build folder: 2 h 40
min to the routed database, 4 h 10 min to the GDS (the fix stage, which now routes the
whole block again, 77 min), then the sign-off run (72.4 min at 14 jobs) and the scripts (26 min, one after another);
its stage table is in ``run-r19.rst``. Run r20's touch-up stage took 11.2 min and its final stage 7.9 min,
and its sign-off run 106 min at 14 jobs (two SS timing audits on one thread each for
about 50 min). Run r21 reached the GDS in 3 h 22 min from an empty folder with little
else on the machine (stage table in ``run-r21.rst``), and its sign-off run took 63 min
at 13 jobs. Run r22's stages took 3 h 51 min (global routing 52.9 min, 19.5 more than
r21's, in its hold repair; table in ``run-r22.rst``). Run r23's fix stage took 68.6 min, its
touch-up 8.8 and its final stage 6.4. Run r24's stages took 3 h 24 min from an empty folder
(global routing 28.8 min, the fix stage 58.7; table in ``run-r24.rst``), and its sign-off
run 68 min at 13 jobs. Before r21, the sum of the stages read about
3 h 25 min to the GDS.

On the earlier machine, up to global routing the flow took about 2 h 15 min. On run r13 detailed routing
took 1 h 38 min and the final stage 19 min, so the flow reaches the GDS in about 4 h 10
min from a clean checkout. The sign-off groups of r13 ran side by side with the project's
scripts and other runs. Placement, grid, size, structure, LVS and equivalence ended
within 10 minutes, the timing group's slack and electrical checks after 31 minutes,
the macros check after 60 minutes, and the rest of the timing group and DRC were still
running after 75 minutes.
