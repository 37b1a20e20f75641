Run r19: make signoff from a clean checkout, the fix stage routing the block again
===================================================================================

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` in /work/main with
``build/`` a link to an empty folder (/var/cache/steatite/build-r19), started at
13:35 on commit 2c59e08 (/var/cache/steatite/r19_signoff.sh), RTL 55debad.

While the run was in detailed routing (15:06 to 16:20), commit b9ee831 changed
``flow/eco_swap.tcl``, ``flow/eco_fix_plan.tcl`` and ``flow/eco_fix.tcl`` (15:30).
No stage had read them yet: the swap stage, the first that reads one of them,
began at 16:20, and each stage hashes its input files when it begins. The makefiles
(``Makefile``, ``flow/flow.mk``, ``flow/pnr.mk``, ``flow/config.mk``) are equal in
the two commits, so make, which had read them at 13:35, ran the recipes of b9ee831.
So the run is one ``make signoff`` from an empty build folder, but not from one
unchanged checkout: its files are b9ee831's. After the run, ``make final`` in the
same checkout at b9ee831 (19:03) found every stage's input hash equal to the one
the run had written, printed no stage, and left the stamps' dates as they were.

Why the fix stage changed
-------------------------

On run r18 the fix stage's router left 187 markers that both marker rounds kept
(runs/run-r18.rst). Commit 2c59e08: after the stage's edits and the incremental
global route of the changed nets, every signal net loses its wires and the router
routes the whole block again inside the guides that the database keeps, as the
routing stage does; then the flavour swap runs once more on the new wires'
extraction (``5_6_extract``, ``5_6_reswap``).

Study on run r18 (/var/cache/steatite/fixtest19, 13:35 to 15:05): the stage of
2c59e08 on r18's swapped database with r18's plans, 8 threads, beside this run's
placement, tree and global-route stages.

- The same edits as r18's stage (5 early registers, 13 drivers, 33 delay cells;
  102 nets changed), then 95,188 more nets without wires.
- Router: 40,762, 6,654, 5,002, 414, 141, 84, 12 and 0 markers (1 h 15 min in the
  router, 1 h 24 min for the session, 44.6 GB peak resident). r18's incremental way
  had ended at 187.
- Second swap (no margin): SS setup -41.4 to -0.3 ps (8 cells), FF hold -2.2 to
  +0.7 ps. The -0.3 ps stood at ``u_rx/u_frontend/r1_flit[367]`` from
  ``rx_flit_data[367]``, every cell on it SLVT: the port, three hold buffers, the
  input buffer and three more hold buffers (the path in the two-corner view reads
  +105.5 ps of hold at FF). The next endpoints were outputs at +0.45 ps.
- The same swap with a setup margin of 5 ps (b9ee831): 41 cells; the outputs read
  +6.0 ps and more, ``r1_flit[367]`` stays at -0.3.
- The plans of b9ee831 on r18's swapped database name five such endpoints within
  the setup margin at SS (``unhold`` lines) with FF hold slack of 51 to 102 ps in
  both modes (``hold_at`` lines); the stage's edits, run up to the router in a
  trial, take out those five hold buffers.

Commit b9ee831 therefore adds (a) a 5 ps setup margin to the swap's setup
rounds, for the difference between the flow's two-corner view and sign-off's,
and (b) to the fix stage, a hold buffer taken out of a port's setup path that
comes within the setup margin at SS, when both FF plans keep the hold margin
(8 ps) at that endpoint without the buffer's delay.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - from
     - wall time
   * - synthesis
     - 1 to 8
     - 13:35:31
     - 2.0 min
   * - floorplan
     - 8
     - 13:37:32
     - 4.3 min
   * - placement and its setup repair
     - 4
     - 13:41:47
     - 20.5 min
   * - tree stage with the reshape, then hold in ``scan_shift`` (150 delay cells)
     - 8
     - 14:02:17
     - 26.4 min
   * - global routing with its repairs (1,474 hold buffers)
     - 8
     - 14:28:43
     - 38.0 min
   * - detailed routing and fill (router 61.7 min, 43.0 GB peak; 40,267, 6,537,
       4,645, 411, 107, 37, 11, 11 and 0 markers)
     - 12
     - 15:06:40
     - 68.9 min
   * - swap stage (extraction, swap)
     - 8
     - 16:15:37
     - 6.2 min
   * - fix stage: plans; edits and router (60.9 min, 45.1 GB peak; 39,876, 6,574,
       4,956, 366, 75, 27, 11, 8, 8 and 0 markers); second extraction and swap
     - 4 (plans), 12
     - 16:21:47
     - 4.3, 69.2 and 3.5 min (77.0 min)
   * - final stage (names, fill, report, GDS)
     - 8
     - 17:38:48
     - 6.9 min
   * - sign-off command (``-j 14``), then the project's scripts
     - 14
     - 17:45:42
     - 72.4 min, then the scripts from 18:58 to 19:24 (fourstate 59 s, scan flush 120 s, rate switch 297 s, latency 304 s, clocks 498 s, floorplan 291 s)

From the empty folder: 2 h 40 min to the routed database, 4 h 10 min to the final
database and GDS. The stages up to global routing shared the machine with the study
above (its router at 8 threads, 13:35 to 15:05), and detailed routing's first round
with two plan sessions of the study (4 threads each, 15:18 to 15:30).

Figures
-------

- Global routing: overflow 0 on every layer (congestion map below); after its
  setup and hold repairs -29.3 ps of setup and +0.9 ps of hold in the flow's view,
  1,474 hold buffers.
- Detailed routing: 0 markers after the 9th round.
- Swap stage (5 ps margin): SS setup -47.5 ps before (TNS -101.7), -4.3 after, at
  the output ``m2s_rwd_data[219]``; 85 cells swapped; FF hold -0.7 ps.
- Fix stage plans: 7 ``early`` lines (4 taken: the RwD select copies 12, 21, 13
  and 3, whose launch reaches the east outputs), 2 ``unhold`` lines (both taken:
  ``r1_flit[447]`` and ``r1_flit[371]``, 73 and 81 ps of FF hold), 15 slow nets
  (drivers added), 55 delay cells; 150 nets changed and 70 cells added; then the
  whole block routed again (0 markers after 10 rounds).
- Second swap: SS setup +6.4 ps, FF hold +3.0 ps in the flow's view before it, so
  it swapped nothing.

Sign-off (``build/signoff/full``, ``-j 14``, ``--record``; 17:45 to 18:58, 72.4 min)
ended ``SIGNOFF FAIL steatite_ll (not signed off): 26 passed; failed: slack,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The
checks that passed include lock, size, structure, placement, design, grid,
crossings, equiv, bench, lvs, parasitics, corners, macros, coverage, power, drc, ir,
gatesim, mutants, rtl, routing (5 of 5), exceptions, clocks (21 of 21), constrained
and sdc. The two failures::

    FAIL  electrical   10 of 19 items passed, 1270 s
            fail slew/rate_a/SS: 33 pins over; worst _072795_/B 0.3381 ns (at most 0.32), _072796_/A2 0.3381 ns (at most 0.32)
            fail slew/rate_a/FF: 34 pins over; worst _072795_/B 0.3512 ns (at most 0.32), _072796_/A2 0.3511 ns (at most 0.32)
    FAIL  slack        62 of 63 items passed, 1284 s
            fail hold/scan_shift/FF: -0.000254 ns (at least 0), s2m_drs_data[236] to u_staging/port_line[236]$_DFF_P_/D; 1 of 58009 endpoints miss, by 0.000254 ns in all

(the slew lines of the other modes and TT repeat these pins.) It wrote its figures
to ``runs/signoff.csv``: setup +7.5 ps, hold -0.25 ps, 146.9 mW at TT in the
workload, cell area 17,497 um2, 178,195 timed endpoints. Worst slacks read from
``timing/*/sta.tsv`` (outputs included):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - ``rate_a`` SS
     - +7.5 at the output ``m2s_rwd_data[90]``; +12.6 between registers and from
       inputs (``rx_flit_data[202]`` to ``u_rx/u_frontend/r1_flit[202]``)
     - +28.3
   * - ``rate_a`` TT
     - +88.5
     - +13.3
   * - ``rate_a`` FF
     - +124.1
     - +3.0 (``u_rx/u_rwd_queue/entry[2].data[257]`` to ``slot[0].data[257]``)
   * - ``rate_b`` SS
     - +271.1
     - +28.3
   * - ``rate_b`` FF
     - +442.0
     - +3.0
   * - ``scan_shift`` SS
     - +121.3
     - +16.3 (``scan_in[11]`` to an RwD queue entry)
   * - ``scan_shift`` TT
     - +346.3
     - +10.3 (``s2m_drs_data[236]`` to ``u_staging/port_line[236]``)
   * - ``scan_shift`` FF
     - +448.2
     - -0.25 (the same endpoint)

Causes of the two failures:

- ``slack``: the FF ``scan_shift`` plan, on the swapped database, listed 43 DRS
  staging port registers within the 8 ps hold margin (worst -1.4 ps) and the stage
  gave each a delay cell. ``port_line[236]`` was not among them, so its slack stood
  above 8 ps then; the stage's route of the whole block then changed its wires, and
  sign-off reads -0.25 ps. The second swap guards hold only in the flow's view
  (the flow SDC, both corners in one session), where the worst hold was +3.0 ps.
- ``electrical``: the 33 pins are loads of ``net16412`` (``BUFx10`` ``place16453``,
  92 loads). The SS plan drives a net with a new buffer from 294 ps (92% of the
  limit); this net was not among its 15 then, and after the block's new route it
  reads 338.1 ps at SS (on run r18's first route the plan had named it at 303.2 ps).

So the stage's order is the cause: it plans on the swapped database and then routes
the whole block, and nothing plans after that route. The fix is a second plan on the
fix stage's own extraction with a small edit after it, routed on the changed nets
only (as run r17's second hold pass did); not written into the flow, and not run.

The project's scripts (``scripts/own_checks.sh``, run by the target after the
sign-off command), from /work/main/build/own:

- four-state reset, scan flush, rate switch and latency bounds pass;
- clock scripts pass (18 insertion, 18 skew, 1 SLVT items)::

    PASS insertion SS rate_a: 349.7 ps at u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK, at most 350.0
    PASS insertion SS rate_b: 348.8 ps at u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK, at most 350.0
    PASS insertion TT rate_a: 285.0 ps at u_tx_output/write_body[308]$_DFF_P_/CLK, at most 350.0
    PASS insertion FF rate_a: 252.9 ps at u_tx_output/write_body[308]$_DFF_P_/CLK, at most 350.0
    PASS modes SS: rate_a 349.7, rate_b 348.8, 0.9 ps apart, at most 20.0
    PASS skew SS rate_a clk_ll: 63.7 ps over 26756 sinks, latest u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK (flop), at most 80.0
    PASS skew SS rate_a clk_fab: 2.5 ps over 57 sinks, latest u_reset_fab/stage2_reg$_DFF_PN0_/CLK (flop), at most 80.0
    PASS slvt_share: 11.58% of 92463 standard cells are SLVT, at most 32%

  The insertion meets the specification's 350 ps by 0.3 ps (r17 358.5, r18 363.8,
  the same latest sink as r18); the margin is a fraction of a ps, so a new route
  can lose it.
- the floorplan rules pass (291 s; 40 scan chains, longest 686 flops).

The scripts ended ``6 passed, 0 failed`` at 19:24; ``make signoff`` exited with 2,
from the sign-off command's FAIL.

.. image:: run-r19-final.png
   :alt: run r19's final database

.. image:: run-r19-grt-rudy.png
   :alt: run r19, congestion map (RUDY) after global routing
