Run r24: the RTL of a050daf, with leaf stage buffers that match the gates
=========================================================================

The RTL of commit a050daf (run r22's RTL with the register hold of the rate switch
mended, STATUS.SWITCHING) from an empty build folder (/var/cache/steatite/build-r24)
through ``make final`` at commit 4ae3a06, then the complete sign-off run and the
project's scripts beside it. The flow differs from run r22's in three changes:

- 7a51a60 and e1446a0: the fix stage moves a port's far input buffer beside its pin
  when the port's setup path is within the margin (``pin_buffer``), and reports late
  leaf stage buffers without changing them (run r23).
- 4ae3a06: the free flops' leaf stage buffers are BUFx4f in place of BUFx4. At SS into
  8 fF BUFx4f takes 28 to 31 ps, the ICGx5 gate copies 30 to 33 and BUFx4 37 to 41
  (one-cell sessions with the SS SLVT Liberty). In run r22 every ``clk_ll`` sink more
  than 36 ps after the mean hung on a BUFx4 stage.

Stages
------

``make final`` ran from 02:52:24 to 06:16:05 with little else on the machine (the
testbench helper's Verilator builds at 4 threads, and ``make ci`` in a clean worktree
at nice 19 until 04:16, when it was stopped in its ``make place`` step to leave the
router its memory: 34 GB in use at that point, 44.1 GB at the router's peak). Its
function step had passed (821 s).

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - wall time
   * - synthesis
     - 02:52:24
     - 1.7 min
   * - floorplan
     - 02:54:07
     - 3.4 min
   * - placement and its setup repair
     - 02:57:33
     - 19.8 min
   * - tree stage, then hold in ``scan_shift`` (6,876 and 340 hold buffers)
     - 03:17:20
     - 16.9 min
   * - global routing with its repairs (1,137 hold buffers, 13.2 min of them)
     - 03:34:13
     - 28.8 min
   * - detailed routing and fill (router 53.5 min, 44.1 GB peak; 41,537, 6,838,
       5,116, 537, 118, 39, 23, 23 and 0 markers)
     - 04:03:00
     - 54.8 min
   * - swap stage (extraction, swap)
     - 04:57:49
     - 4.8 min
   * - fix stage: plans; edits and the router of the whole block (41,610, 6,952,
       5,212, 498, 163, 102, 28, 6, 5, 2, 2 and 0 markers); second extraction and swap
     - 05:02:36
     - 58.7 min
   * - touch-up stage
     - 06:01:18
     - 8.2 min
   * - final stage (names, fill, report, GDS)
     - 06:09:30
     - 6.6 min

From the empty folder the stages took 3 h 24 min (r22 3 h 51 min, with a stopped
tree stage). No DRT-1231 stop in either router session.

Figures of the flow
-------------------

- Placement: setup -162.1 ps before and -7.1 ps after the placement stage's repair
  (placement parasitics, ideal clocks; r22 -146.3 and -30.8).
- Tree stage: 295 leaf stage buffers for 3,146 free flops and 9 macros; the reshape
  took the latest sink from 392.1 to 388.4 ps in its view (placement parasitics, clock
  wires at M5's resistance; r22 454.3 to 401.6), under the tree's leaf buffer
  ``clkbuf_leaf_23``, not under a stage buffer.
- Global routing: overflow 0; 69 buffers from the design repair, 58 from setup
  repair, 1,137 hold buffers (r22 1,519 in 32.8 min).
- Swap stage (5 ps margin): SS setup -26.1 ps before (TNS -143.4 ps) and -5.3 after
  (TNS -12.0), 40 cells swapped; FF hold -2.6 ps.
- Fix stage plans: 5 registers clocked one tree stage earlier (RwD select copies 3,
  24, 4, 12 and 5), 2 hold buffers taken out of input paths (``r1_flit[275]``,
  ``r1_flit[447]``), 9 slow nets given a new buffer (313.2 ps the worst before), 132
  delay cells (130 hold lines in FF ``scan_shift``, most at the DRS staging port
  register from ``s2m_drs_data``, -4.5 ps the worst), no port buffer to move and no
  late leaf stage to report; 292 nets changed and 141 cells added, then the whole
  block routed again (0 markers after 12 iterations).
- Second swap: SS setup +9.0 ps, FF hold +2.2 ps in the flow's view.
- Touch-up: SS ``scan_shift`` +27.3 ps of setup, nothing within the 10 ps margin; FF
  ``scan_shift`` made 20 cells one flavour slower for 21 planned hold endpoints and
  left one within the margin; SS ``rate_a`` planned nothing; SS ``scan_shift`` left
  ``u_rx/u_rwd_queue/entry[11].data[58]/SI`` from ``scan_in[15]`` at 0.0 ps (8 ps margin)
  with no cell left to slow.
- Before the sign-off run, sessions with one corner's libraries, one mode's SDC and
  the final database with its SPEF: setup SS ``rate_a`` +9.0 ps, SS ``scan_shift``
  +27.3, FF ``rate_a`` +108.8, FF ``scan_shift`` +434.3; hold +15.6 and +1.3 at SS,
  +2.2 at FF in both modes. A port-skew session of the same kind (nominal delays, the
  mean over every ``clk_ll`` register, the registers that ports reach through logic),
  which read 46.5 ps on r22 where sign-off read 46.1, read 42.5 ps at SS in ``rate_a``
  with no port register over 44.4 ps. The setup row and the port-skew row of
  ``signoff/pending`` were taken out before the run on these figures.

Sign-off and the project's scripts
----------------------------------

The steps of ``make signoff`` after ``make final`` ran by hand, with the scripts
beside the sign-off run: the hash list of every file the run reads
(``scripts/file_hashes.sh``, 40 files), ``signoff run signoff/steatite_ll.toml -j 13
--record --out build/signoff/full`` (06:22:34 to 07:31, 68 min, the clocks check the
longest at 4,097 s), and ``scripts/own_checks.sh`` from 06:24:34 to 06:43:28. The hash
lists before and after were equal.

::

    PASS  electrical   19 of 19 items passed, 1878 s
    PASS  slack        63 of 63 items passed, 1885 s
    PASS  rtl          7 of 7 items passed, 2170 s
    PASS  routing      5 of 5 items passed, 2297 s
    PASS  clocks       21 of 21 items passed, 4097 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS steatite_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, structure, placement, design, grid, crossings (8 of 8), LVS, equivalence,
bench (18 of 18), coverage, macros, parasitics, corners, power, DRC, gate simulation
(24 of 24), mutants, drop (1.32% VDD, 1.32% VSS), exceptions, constrained and sdc pass
as well. ``clk_ll`` port skew at SS in ``rate_a`` reads 40.3 ps against 44.4 (0 of
3,268 port registers over; r22 46.1), and the clock-pin slew at TT 37.8 ps. Figures
written to ``runs/signoff.csv`` by ``--record``: cell area 17,587.6 um2, core 49,862.2
um2, die 51,836.7 um2, 75,143 synthesized cells, setup +9.0 ps, hold +1.1 ps, power
148.2 mW at TT (an estimate: the macros' power is what their views state).

Worst slacks from ``timing/*/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``rate_a``
     - +9.0 (``u_tx_output/u_pipe_gate/u_cell_84/ENA``, a clock gate's enable) /
       +80.2 / +108.8
     - +15.6 / +11.6 / +2.2 (``u_replay/ram[3]`` macro ``wd_in[87]``)
   * - ``rate_b``
     - +242.3 / +365.1 / +433.4
     - +15.6 / +11.6 / +2.2
   * - ``scan_shift``
     - +27.3 / +288.3 / +434.3
     - +1.1 (``scan_in[15]`` into ``u_rx/u_rwd_queue/entry[11].data[58]/SI``) / +7.2 / +2.2

The project's scripts: four-state reset, scan flush, rate switch (the rate test with
its fourteen switches, 277 s), latency (receive 7 cycles, replay 12 of 14), SLVT share
(10.76% of 92,613 standard cells) and the floorplan rules pass (40 chains over 26,772
scan flops, longest 686); the clock scripts fail on insertion alone::

    FAIL insertion SS rate_a: 353.3 ps at u_rx/u_rwd_queue/entry[15].data[155]$_DFF_P_/CLK, at most 350.0
    FAIL insertion SS rate_b: 352.5 ps at u_rx/u_rwd_queue/entry[15].data[155]$_DFF_P_/CLK, at most 350.0
    PASS skew SS rate_a clk_ll: 63.5 ps over 26758 sinks, latest u_rx/u_rwd_queue/entry[15].data[155]$_DFF_P_/CLK (flop), at most 80.0

(TT 289.2 ps, FF 257.1 ps of insertion; the modes 0.8 ps apart at SS.)

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - run r22
     - run r24
   * - sign-off verdict
     - SIGNOFF FAIL (``clocks``; ``slack`` open)
     - SIGNOFF PASS, 28 checks
   * - setup at SS in ``rate_a``
     - -7.8 ps (``m2s_req_ready``)
     - +9.0 ps
   * - hold, worst
     - +0.3 ps at FF
     - +1.1 ps at SS in ``scan_shift``
   * - ``clk_ll`` port skew at SS
     - 46.1 ps, 3 registers over
     - 40.3 ps, none over
   * - ``clk_ll`` insertion at SS (clock scripts)
     - 372.5 ps
     - 353.3 ps
   * - ``clk_ll`` skew at SS (clock scripts)
     - 86.6 ps
     - 63.5 ps
   * - standard cells, SLVT share
     - 93,454, 11.75%
     - 92,613, 10.76%

What is left
------------

- ``clk_ll`` insertion, 353.3 ps at SS against the specification's 350, stays open in
  ``signoff/pending``. It is under release 1.1's 358.5 ps. The latest sink now hangs on
  the tree's leaf buffer ``clkbuf_leaf_23``, not on a stage buffer, so the next 3.3 ps
  must come from the tree above the stages, which this run did not change.
- SS hold in ``scan_shift`` is +1.1 ps at a scan input from ``scan_in[15]``, which the
  touch-up left at 0.0 ps in its view with no cell to slow; sign-off passes it, but
  with little margin.
- ``make ci`` ran beside the first stages in a clean worktree of 2591f9e and passed its
  function step (821 s); it was stopped in ``make place`` at 04:16 to leave the router
  its memory. It ran again in a clean worktree of 8c00517 after the sign-off run
  (07:32 to 08:18) and passed 4 of 4: function checks (809 s), ``make place`` (1603 s),
  ``make early`` (156 s), ``make fpcheck`` (147 s).
- No views were built from r24; release 1.1 (r17, the RTL before c809b14) stays the
  hand-off.
