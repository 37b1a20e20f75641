Run r23: an ECO from run r22's routed database for r22's three clock misses and its setup miss
================================================================================================

The RTL of commit c809b14 (as runs r21 and r22). The build folder is a copy of
r22's (/var/cache/steatite/build-r23): synthesis, floorplan, placement, the tree
stage, global and detailed routing and the swap stage are r22's, taken over by
their hashes. What changed is the fix stage (commit 7a51a60), then the touch-up
and final stages ran again on it, and the complete sign-off run and the project's
scripts followed. r22 left four misses: sign-off's ``clocks`` (port skew of
``clk_ll`` at SS, 46.1 ps against 44.4) and ``slack`` (setup -7.8 ps at SS in
``rate_a`` from ``m2s_req_ready``), and the clock scripts' insertion (372.5 ps
against 350) and skew (86.6 ps against 80).

A clock tune stage that did not finish
--------------------------------------

The first try was a stage between detailed routing and the flavour swap
(``flow/clock_tune.tcl``, commit 5428af4, ``make tune``): the stage buffers of
free flops under late leaves one size up, then rounds that move a late subtree's
level-4 buffer to the centre of its leaves or its level-3 buffer to the centre of
its loads, put a BUFx24 in its place or give it a twin for the farther half of
its leaves, each try kept by the tree stage's measure (late arrival at the slow
corner, placement parasitics), and the changed nets routed again.

- The first start (20:40) stopped when a twin that was taken back could not be
  destroyed (ODB-0362, a dont_touch instance); in it the rounds judged a try by
  the latest sink, which another subtree held, so no try counted. Three more
  starts were stopped by hand to change the tries: a try counts by the sum of
  leaf times beyond the target, the leaf-on-another-buffer try is left out (each
  try is an estimate of the whole block, about 40 s), and the level-3 move, the
  BUFx24 and the stage buffers were added. The last start ran from 21:08.
- Its view went from 401.2 to 391.4 ps in ten rounds (278 stage buffers one size
  up, 2.6 ps; clkbuf_4_10 and clkbuf_4_9 moved to their leaves, clkbuf_3_4 to its
  loads, 82.1 um, where clkbuf_4_8 had been 125 um from it; clkbuf_4_3, 4_1 and
  4_15 split). That is about 363 ps at SS nominal on r22's ratio of late to
  nominal, still over 350.
- Its router on the 362 changed nets stopped twice on pins without access
  (DRT-1231, scan-enable pins of untouched flops; their nets lost their wires
  each time), then kept 2,498 markers from its 7th iteration to its 20th (1,310
  shorts, 771 end-of-line keep-outs, 185 metal spacings and others; the first
  ones in the report are shorts between rerouted clock nets and signal nets
  along the west port edge). Its marker
  round took the 964 named signal nets' wires and stopped once more on a pin
  without access. The stage was stopped at 22:37 after 1 h 29 min, and no database
  of it was used. It stays outside ``make final`` (``make tune``).

The fix stage with two more edits
---------------------------------

Commit 7a51a60 gave the fix stage the tune stage's two edits instead, made before
its route of the whole block:

- ``pin_buffer``: a port on a setup path within the margin whose net drives one
  buffer more than 30 um from the pin has that buffer moved beside the pin.
  The SS plan listed ``m2s_req_ready``: ``input177``, 141.3 um from the pin,
  -8.9 ps, 104.8 ps on the port's net; the FF plans read 49.1 ps (``rate_a``)
  and 55.0 ps (``scan_shift``) of hold from the port. It was legalized 22 um
  below the pin (187.27, 110.03).
- ``stage_up``: a leaf stage buffer whose latest flop is clocked more than
  30 ps after the mean of ``clk_ll``'s register clock pins becomes a BUFx8 in
  place of a BUFx4. The SS plan listed 52 (the latest flop 375.0 ps, mean
  330.7 ps, nominal arrivals with the swap stage's extraction).

Its other edits were r22's: 5 registers one tree stage earlier, 24 hold buffers
taken out of input paths, 11 slow nets given a new buffer, 10 delay cells. Then
the whole block was routed again: 43,705, 8,139, 6,510, 967, 318, ..., 1, 1 and
0 markers (15 iterations).

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - from
     - wall time
   * - fix stage: plans; edits and the router of the whole block; second
       extraction and swap
     - 4 (plans), 12
     - 22:42:20
     - 68.6 min
   * - touch-up stage
     - 8
     - 23:50:54
     - 8.8 min
   * - final stage (names, fill, report, GDS)
     - 8
     - 23:59:41
     - 6.4 min

Figures of the flow
-------------------

- Second swap (the flow's view, both corners in one session): SS setup -4.1 ps,
  FF hold -21.6 ps (r22: -2.8 and +12.5).
- Touch-up, one corner and one mode a session on the fix stage's extraction:
  SS ``scan_shift`` setup +89.7 ps, nothing to move; FF ``scan_shift`` 25 hold
  endpoints planned, 5 cells one flavour slower, 20 left within the margin, the
  worst ``u_rx/u_frontend/r1_flit[505]`` at -9.5 ps; FF ``rate_a`` 55 planned,
  9 cells slower, 46 left, the worst ``r1_flit[505]`` at -16.7 ps and
  ``r1_flit[265]`` at -10.9 ps, every one with no cell left to slow; SS
  ``rate_a``: ``m2s_req_ready`` at +8.4 ps (r22 -7.8), one stage left over the
  30 ps line (``clk_ll_stage_270``, 360.9 ps).
- Cause of the hold misses, read in one-corner sessions at FF in ``rate_a`` on
  the two touched-up databases: the legalizer, with the fix stage's two sites of
  padding, moved the BUFx8 stages beside the west port edge up to 14 um from their
  flops (``clk_ll_stage_184`` 11.9 um). That stage then drove 21.3 fF in place of
  8.3, its flops' clock pins saw 58 ps of slew and 18 ps of wire, and
  ``r1_flit[505]`` was clocked at 325.7 ps in place of 292.8, while the input
  path's hold buffers were r22's. The stage edit made those clocks later, not
  earlier.

The project's scripts
---------------------

``scripts/own_checks.sh`` ran beside the sign-off run (00:08:46 to 00:26:18): four-state
reset, scan flush, rate switch, latency and the floorplan rules pass; the clock scripts
fail on insertion and skew, both worse than r22's::

    FAIL insertion SS rate_a: 396.9 ps at u_rx/u_frontend/r1_flit[354]$_DFF_P_/CLK, at most 350.0
    FAIL insertion SS rate_b: 396.1 ps at u_rx/u_frontend/r1_flit[354]$_DFF_P_/CLK, at most 350.0
    FAIL skew SS rate_a clk_ll: 110.7 ps over 26758 sinks, latest u_rx/u_frontend/r1_flit[354]$_DFF_P_/CLK (flop), at most 80.0

(r22: 372.5 ps and 86.6 ps. TT 330.9 ps and FF 298.9 ps of insertion pass; SLVT
11.73% of 93,454 standard cells.) The latest sinks are the receive port registers
under the moved stages, as the cause above says.

Sign-off
--------

``signoff run signoff/steatite_ll.toml -j 13 --out build/signoff/full`` (without
``--record``, so that ``runs/signoff.csv`` keeps r22's figures), 00:06:46 to 01:16:59
(70 min; two single-thread SS timing audits ran last); the hash lists of the 40 files
it reads were equal before and after. The pending rows were r22's.

::

    FAIL  slack        60 of 64 items passed, 2008 s
            fail hold/rate_a/FF: -0.016698 ns (at least 0), rx_flit_data[505] to u_rx/u_frontend/r1_flit[505]$_DFF_P_/D; 14 of 58153 endpoints miss, by 0.05207 ns in all
            fail hold/rate_b/FF: -0.016698 ns (at least 0), rx_flit_data[505] to u_rx/u_frontend/r1_flit[505]$_DFF_P_/D; 14 of 58153 endpoints miss, by 0.05207 ns in all
            fail hold/scan_shift/FF: -0.025458 ns (at least 0), rx_flit_data[505] to u_rx/u_frontend/r1_flit[505]$_DFF_P_/D; 53 of 58155 endpoints miss, by 0.296 ns in all
            fail pending/setup/rate_a/SS: nothing fails under the pending row steatite_ll:slack:setup/rate_a/SS: remove the row
    FAIL  clocks       15 of 21 items passed, 4187 s
            fail slew/rate_a/TT: 60.08 ps (at most 60), u_rx/u_frontend/r1_flit[354]$_DFF_P_/CLK; 1 of 26825 pins over
            fail port_skew/rate_a/SS/clk_ll: 0.070424 ns (at most 0.044445), u_rx/u_frontend/r1_flit[354]$_DFF_P_/CLK at 0.4011, mean 0.3306; 184 of 3272 port registers over
            fail port_skew/rate_a/TT/clk_ll: 0.068681 ns (at most 0.044445), ...; 184 of 3272 port registers over
            fail port_skew/rate_a/FF/clk_ll: 0.069489 ns (at most 0.044445), ...; 184 of 3272 port registers over
            (and the slew item in rate_b and scan_shift at TT, 60.08 ps)
    FAIL  record       20 of 21 items passed, 0 s
            fail hold_slack_ns: -0.025458, recorded as 0.000311 (within 0.0178)
    SIGNOFF FAIL steatite_ll (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The other 26 checks passed, among them ``electrical`` (19 of 19), ``routing``, DRC,
LVS, equivalence, gate simulation, ``rtl``, crossings, bench, coverage and mutants.
Setup passed in every mode and corner: the pending setup row (r22's
``m2s_req_ready``) was named stale. ``record`` fails because this run did not write
its figures (r22's stand in ``runs/signoff.csv``).

- ``slack``: hold at FF from the receive ports into ``u_rx/u_frontend/r1_flit``
  under the moved stages (14 endpoints in the rate modes, 53 in ``scan_shift``).
- ``clocks``: port skew 70.4 ps at SS (r22 46.1 ps; 184 port registers over), and
  at ``r1_flit[354]``'s clock pin 60.08 ps of slew at TT against 60; the same moved
  stages.


What follows
------------

- The pin edit stays in the fix stage: ``m2s_req_ready`` went from -7.8 to
  +8.4 ps at SS in the touch-up's view, and no hold endpoint from that port came
  within the margin at FF.
- The stage edit is taken out of the fix stage after this run (its plan lines
  are reported and left), since it made hold fail at FF. ``make final`` at the
  commit after this run has not been run.
- r22 stays the layout with the fewest misses. No views were built from r23.
