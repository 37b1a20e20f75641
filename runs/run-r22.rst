Run r22: the mended RTL with the flow changes that run r21 called for
=====================================================================

The RTL of commit c809b14 (as run r21) from an empty build folder
(/var/cache/steatite/build-r22) through ``make final``, then the complete sign-off
run and the project's scripts. The flow differs from run r21's in four commits:

- ae7b6b0: ``flow/synth_keep.tcl`` keeps the AHB slave's state encoding (r21's
  ``rtl`` miss), and ``flow/config.mk`` fixes the core at 189.216 x 263.520 um
  (r21's ``goals`` miss, die 51,905 um2 against 51,900).
- 164e18d: the touch-up stage starts at SS in ``scan_shift`` and moves every path
  within the setup margin (10 ps) to SLVT before it mends hold, and the FF
  sessions come after it (r21's ``slack`` miss: ``rst_ll_n`` through the reset
  bypass, which no earlier stage times); the fix stage's new buffer on a slow net
  is at least twice as strong as the net's driver (r21's ``electrical`` miss,
  where a ``BUFx4f`` after a larger driver made ``net19721`` slower).
- 732527c: ``flow/clock_reshape.tcl`` takes the level-4 buffers of the tree by
  either name the builder gives them.

Before the run, the touch-up's new first session ran on r21's fixed database (a
scratch folder): it read -40.5 ps on 21 endpoints, the sign-off's figure, and
+157.6 ps after 40 cells moved to SLVT; the FF ``scan_shift`` session after it
planned three hold endpoints (one new, ``m2s_rwd_ready`` to
``u_rx/u_rwd_queue/taken_q``, 6.9 ps) and left all three over the 8 ps margin.

Stages
------

The first ``make final`` (14:14) stopped in the tree stage at 14:40 with FLW-0961
(``clock_reshape: no level-4 buffer of clk_ll``): on this placement the builder
named its level-4 buffers ``clkbuf_4_N_0_clk_ll_root_clk`` where runs r17 to r21
had ``clkbuf_4_N__f_clk_ll_root_clk``, with a tree of the same shape (16 level-4
buffers over 210 leaf buffers, depth 5 to 6; read from a scratch run of the tree
step whose post-tree script listed the tree's buffers). After commit 732527c,
``make final`` (14:46) took synthesis, floorplan and placement over by their hashes
and ran on from the tree stage. Beside the first stages ran ``make ci`` in a clean
worktree of commit 164e18d (at nice 19, 14:20 to about 15:17: function checks,
``make place``, ``make early``, ``make fpcheck``, 4 of 4 passed).

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - from
     - wall time
   * - synthesis
     - 1 to 8
     - 14:14:52
     - 1.9 min
   * - floorplan
     - 8
     - 14:16:44
     - 3.5 min
   * - placement and its setup repair (``make ci`` beside it)
     - 4
     - 14:20:16
     - 15.8 min
   * - tree stage, then hold in ``scan_shift`` (7,871 and 171 hold buffers)
     - 8
     - 14:46:49
     - 22.0 min
   * - global routing with its repairs (1,519 hold buffers, 32.8 min of them)
     - 8
     - 15:08:51
     - 52.9 min
   * - detailed routing and fill (router 54.7 min, 44.3 GB peak; 42,995, 7,650,
       ..., 54 and 0 markers)
     - 12
     - 16:01:48
     - 55.0 min
   * - swap stage (extraction, swap)
     - 8
     - 16:56:50
     - 4.7 min
   * - fix stage: plans; edits and the router of the whole block (42,581, 8,053,
       5,990, 567, 144, 44, 19, 10, 2, 2, 2 and 0 markers); second extraction and
       swap
     - 4 (plans), 12
     - 17:01:35
     - 60.6 min
   * - touch-up stage
     - 8
     - 18:02:14
     - 8.5 min
   * - final stage (names, fill, report, GDS)
     - 8
     - 18:10:44
     - 5.8 min

From the empty folder, the stages took 3 h 51 min in all (4 h 02 min of wall time
from 14:14:52 to 18:16:33, with the stopped tree stage and the restart); global
routing took 19.5 min longer than r21's, in its hold repair (1,519 buffers in
32.8 min), and placement 3.0 min longer beside ``make ci``. No DRT-1231 stop in
either router session.

Figures of the flow
-------------------

- Floorplan: cells 13,203.9 um2, macros 13,246.8 um2, core 189.216 x 263.520 um,
  53.05% at the start.
- Placement: setup -146.3 ps before and -30.8 ps after the placement stage's repair
  (placement parasitics, ideal clocks; r21 -108.1 and -4.4).
- Tree stage: the reshape took the latest sink from 454.3 to 401.6 ps in its view
  (placement parasitics, clock wires at M5's resistance; r21 442.1 to 399.8).
- Global routing: overflow 0 on every layer after its ten extra rounds; before its
  repairs -158.7 ps of setup, after them -180.1 ps of setup and +5.2 ps of hold in
  the flow's view (both corners in one session). The worst endpoint,
  ``u_rx/u_frontend/r1_flit[207]``, has six hold buffers from its input port; a
  session with the SS libraries alone and placement parasitics on the same
  database read +140.2 ps of setup and +110.2 ps of hold there, so most of the
  figure is the two-corner view's (see 'signoff help closing' on generated clocks
  with several corners loaded).
- Swap stage (5 ps margin): SS setup -157.6 ps before (TNS -992.7 ps), -17.7 after
  (TNS -40.7), 279 cells swapped; FF hold +0.1 ps.
- Fix stage plans: 5 registers clocked one tree stage earlier (three RwD select
  copies, ``u_retry/send_retry_ack``, ``u_rx/u_decoder/r3_field_slot[6]``; two more
  RwD select copies left by their own margins), 24 hold buffers taken out of input paths, 11 slow
  nets given a new buffer (``BUFx4f`` after drivers up to x2, ``BUFx16f`` after the
  three larger ones; 339.0 ps the worst before), 10 delay cells; 76 nets changed
  and 21 cells added, then the whole block routed again (0 markers after 12 rounds).
  Its SS ``rate_a`` plan noted ``m2s_req_ready`` at -8.9 ps with no hold buffer in
  the path, and left it.
- Second swap: SS setup -2.8 ps before and after (TNS -5.1) in the flow's view; FF
  hold +12.5 ps there.
- Touch-up: SS ``scan_shift`` first: +84.7 ps of setup, no endpoint within the
  margin, nothing swapped (the reset tree of this placement is not r21's chain);
  FF ``scan_shift`` planned 9 hold endpoints at the DRS staging macro's ``wd_in``
  and one input, made 7 cells one flavour slower, and left ``wd_in[97]`` (+0.3 ps)
  and ``wd_in[223]`` (+1.1 ps) with no cell left to slow; FF ``rate_a`` the same two
  and ``r1_flit[77]`` (8.0 to 9.9 ps); SS ``rate_a`` left four slow nets, the worst
  ``net13598`` at 318.5 ps (limit 320), and two notes of ``m2s_req_ready`` at -7.8
  and +1.7 ps.
- Before the sign-off run, four sessions with one corner's libraries, one mode's
  SDC and the fix stage's extraction on the touched-up database (the view of the
  touch-up, which read r20's and r21's sign-off figures for slew and slack): setup
  SS ``rate_a`` -7.8 ps (``m2s_req_ready`` into
  ``u_rx/u_req_queue/copy[2].u_select/select``), SS ``scan_shift`` +84.7, FF
  ``rate_a`` +99.3, FF ``scan_shift`` +421.0; hold +18.3 and +20.1 at SS, +0.3 at FF
  in both modes (``wd_in[97]``). The pending rows were set from these before the
  run: the ``scan_shift`` setup row and the slew row out, a ``rate_a`` setup row
  at SS in.

Sign-off and the project's scripts
----------------------------------

The steps of ``make signoff`` after ``make final`` ran by hand, with the scripts
beside the sign-off run instead of after it: the hash list of every file the run
reads (``scripts/file_hashes.sh``, 40 files), ``signoff run signoff/steatite_ll.toml
-j 13 --record --out build/signoff/full`` (18:17:46 to 19:22, 65 min), and
``scripts/own_checks.sh`` from 18:19:46 to 18:36:16. The hash lists before and after were equal.

::

    PASS  electrical   19 of 19 items passed, 1181 s
    OPEN  slack        62 of 63 items passed, 1187 s
            fail setup/rate_a/SS: -0.007798 ns (at least 0), m2s_req_ready to u_rx/u_req_queue/copy[2].u_select/select$_SDFFE_PN0P_/D; 1 of 58162 endpoints miss, by 0.007798 ns in all [open: run r22 ...]
    PASS  rtl          7 of 7 items passed, 1904 s
    FAIL  clocks       20 of 21 items passed, 3870 s
            fail port_skew/rate_a/SS/clk_ll: 0.046141 ns (at most 0.044445), u_rx/u_frontend/r1_flit[285]$_DFF_P_/CLK at 0.3766, mean 0.3305; 3 of 3272 port registers over
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL steatite_ll (not signed off): 26 passed; failed: clocks; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, size, placement, structure, design, grid, crossings (8 of 8), LVS, bench (18
of 18), equivalence, coverage, macros, parasitics, corners, DRC, gate simulation,
mutants, routing, power, drop, constrained and sdc pass as well. Figures written to
``runs/signoff.csv`` by ``--record``: cell area 17,643.8 um2, core 49,862.2 um2, die
51,836.7 um2, 75,222 synthesized cells, power 148.5 mW at TT (an estimate: the
macros' power is what their views state).

Worst slacks from ``timing/*/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``rate_a``
     - -7.8 (``m2s_req_ready`` to ``u_rx/u_req_queue/copy[2].u_select/select``) /
       +65.3 / +99.3
     - +18.3 / +9.8 / +0.3 (``u_staging/bank[0].half[1]`` macro ``wd_in[97]``)
   * - ``rate_b``
     - +246.9 / +370.8 / +428.2
     - +18.3 / +9.8 / +0.3
   * - ``scan_shift``
     - +84.7 / +307.5 / +421.0
     - +3.3 / +3.6 / +0.3

The project's scripts: four-state reset, scan flush, rate switch, latency (receive
7 cycles, replay 12 of 14), SLVT share (11.75% of 93,454 standard cells) and the
floorplan rules pass (40 chains over 26,772 scan flops, longest 686); the clock
scripts fail on insertion and skew::

    FAIL insertion SS rate_a: 372.5 ps at u_rx/u_frontend/r1_flit[285]$_DFF_P_/CLK, at most 350.0
    FAIL insertion SS rate_b: 371.6 ps at u_rx/u_frontend/r1_flit[285]$_DFF_P_/CLK, at most 350.0
    FAIL skew SS rate_a clk_ll: 86.6 ps over 26758 sinks, latest u_rx/u_frontend/r1_flit[285]$_DFF_P_/CLK (flop), at most 80.0

(TT 304.7 ps, FF 270.1 ps of insertion.)

Causes and what is left
-----------------------

- ``slack``: one endpoint at SS in ``rate_a``, -7.8 ps, from the input
  ``m2s_req_ready``. Every cell on the path is SLVT already, so no flavour swap
  helps. The port's net carries 25.7 fF to its input buffer (104.6 ps at the pin,
  210 ps of slew), and the capturing select copy's clock arrives 72 ps before the
  port budget's reference. The fix stage's plan saw it (-8.9 ps) and has no edit for
  it: it takes hold buffers out of such paths, and there is none on this one. An
  input buffer at the pin, or the copy on a later leaf, would be the mend; neither
  stage does that yet.
- r21's four sign-off misses are gone: ``rtl`` passes 7 of 7 with the kept
  encoding, ``goals`` passes with the die at 51,837 um2, ``electrical`` passes 19 of
  19 (the worst slow net 318.5 ps at SS in the touch-up's view after the stronger
  drive buffers), and ``scan_shift`` setup at SS is +84.7 ps. On this placement the
  reset tree was not the chain of r21, so the touch-up's new SLVT session had
  nothing to do; its effect is shown only on r21's database (above).
- Hold at FF is +0.3 ps at a DRS staging macro's data input in both modes; the
  touch-up found no cell left to slow on that path.
- ``clocks``: port skew of ``clk_ll`` at SS in ``rate_a``, 46.1 ps against 44.4
  (5% of the rate-A period), 3 of 3,272 port registers over, the latest
  ``u_rx/u_frontend/r1_flit[285]`` at 376.6 ps against a mean of 330.5 (r21 passed).
  It is the same late leaf as the clock scripts' misses below; a pending row
  (``steatite_ll:clocks:port_skew/rate_a/SS/clk_ll``) was added after the run.
- Clock scripts: insertion 372.5 ps at SS (r21 353.4, r19 349.7) and skew 86.6 ps
  (r21 61.7), latest sink ``u_rx/u_frontend/r1_flit[285]``. The tree stage's own
  view read nearly r21's latest sink after the reshape (401.6 against 399.8 ps), so
  the difference seems to arise in a later stage (repairs at global routing, the
  routed clock wires); that is an inference from the two figures, not traced in
  this session.
- No views were built from r22; release 1.1 (r17, the RTL before the mends) stays
  the hand-off.
