Run r21: the RTL mended at resets and link down, one new layout run
===================================================================

Commit c809b14 changes the frozen RTL for four faults (its message gives each one
with its cause and mend). This run takes the mended RTL from an empty build folder
(/var/cache/steatite/build-r21) through ``make final`` with the flow of run r20
(touch-up stage of c2b6703; no flow, constraint or limit file changed), then the
complete sign-off run and the project's scripts.

The mends and their checks
--------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - check, before and after
   * - an AHB access whose address phase is sampled at the ``clk_fab`` edge that
       ends the AHB slave's synchronized reset ends OKAY, undone
     - ``ahb_regs``: the reset branch takes an accepted address phase as IDLE does
     - bench ``reset_fab`` (three accesses after ``rst_fab_n`` of 8, 12 and 40 ns):
       14 BENCH FAIL lines on the RTL before, PASS after
   * - ``rst_ll_n``'s assertion read as data by the AHB slave's state and the
       handshake's request register, with no synchronizer
     - new unit ``reset_copy`` (``u_reset_ll_fab``): the reset synchronizer, then a
       ``sync_2ff``, so the copy asserts on a ``clk_fab`` edge
     - crossings, with the reset waiver narrowed to the synchronizer stages it
       describes (below)
   * - ``rst_fab_n``'s assertion gating ``ll_access`` with no synchronizer
     - ``reset_copy`` for ``u_reset_fab_ll``; ``ll_access`` is ``pending_reg``
       alone, and no access starts while the ports are closed for a rate switch
       (``ll_hold``), so none is pending when ``clk_ll`` stops
     - crossings, as above
   * - ``tx_flit_valid`` falls at link down with no transfer
     - ``tx_output``: on link down the port register clears only once the port is
       free, and the skid empties
     - bench ``reset_ll`` with the valid-hold check on at link down (the
       ``tx_may_drop`` switch taken out): 2 BENCH FAIL lines before, PASS after

The two bench faults are kept as patches that give back the RTL before the mend
(``tests/cases/bench_ahb_reset_edge_dropped.patch``,
``bench_link_down_drops_offered.patch``); ``tests/cases/bench_fault.sh`` exits 0 on
each, with the first lines::

    BENCH FAIL cycle 1004: CTRL.INJECT_CRC read in the first cycle after rst_fab_n reads 00000000, expected 00000001 (mask ffffffff)
    BENCH FAIL cycle 2114: RX_FLITS read in the first clk_fab cycle after rst_fab_n of 8 ns (released 0.25 period after an edge) ended AHB_OKAY after 0 wait states with 53544c4c, expected OKAY after wait states with 000002c0

    BENCH FAIL cycle 5116: tx_flit_valid fell or its data changed before the transfer
    BENCH FAIL cycle 5581: the flit held at the west port when the link went down was not taken when tx_flit_ready rose

The crossing waiver of scheme ``reset`` now has ``to`` naming the reset
synchronizers' stages, the copies' ``u_hold`` stages among them. ``signoff run
--only crossings`` with that waiver, on a floorplan database of the RTL before the
mend (commit 804fcd9, ``files.odb`` pointed at it in a scratch copy of the
configuration):

::

    FAIL  crossings    5 of 8 items passed, 96 s
            fail unlisted/rate_a: 4 crossings with no [[crossing]] entry: rst_fab_n (asynchronous) to u_reset_fab_ll.stage2_reg (clk_ll), u_reset_ll.stage2_reg (clk_ll) to u_reset_ll_fab.stage2_reg (clk_fab). ...

and on this run's floorplan database (mended RTL): ``PASS  crossings    8 of 8
items passed``, the four crossings now into ``u_reset_fab_ll.u_hold.stage*_reg`` and
``u_reset_ll_fab.u_hold.stage*_reg``. The check matches these by name: that each
``u_hold`` output reaches only its ``u_sync`` is read from the RTL, not checked by the
tool.

Function checks on the mended RTL and bench (commit 52a6b7e, ``signoff run --only
lock,design,bench,coverage,mutants -j 6``): lock, design, bench (18 of 18, all twelve
runs), coverage (6 of 6) and mutants (2 of 2, 1549 s) pass. ``make early`` and
``make fpcheck`` on this run's placed database pass (40 chains over 26,774 scan
flops, longest 686).

Stages
------

``make final`` from the empty folder at commit c809b14's RTL (the tree at 18e34e6
differs from c809b14 only in documents, tests and the crossing waiver). Beside it ran
the first bench check (-j 4, to 08:40), the function checks (-j 6, 09:03 to about
09:30), the two bench fault runs (2 threads each, to 09:32) and ``make early`` and
``make fpcheck`` (09:08 to 09:15):

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - from
     - wall time
   * - synthesis
     - 1 to 8
     - 08:27:48
     - 1.8 min
   * - floorplan
     - 8
     - 08:29:35
     - 3.6 min
   * - placement and its setup repair
     - 4
     - 08:33:13
     - 12.8 min
   * - tree stage, then hold in ``scan_shift`` (7,149 and 632 hold buffers)
     - 8
     - 08:45:58
     - 26.0 min
   * - global routing with its repairs (1,184 hold buffers)
     - 8
     - 09:11:58
     - 33.4 min
   * - detailed routing and fill (router 49.8 min, 43.9 GB peak; 43,412, 7,220,
       5,263, 311, 14, 1, 1 and 0 markers)
     - 12
     - 09:45:22
     - 50.1 min
   * - swap stage (extraction, swap)
     - 8
     - 10:35:29
     - 3.6 min
   * - fix stage: plans; edits and the router of the whole block (44.4 min of
       routing, 45.6 GB peak; 43,425, 6,917, 5,086, 288, 36, 8, 8 and 0 markers);
       second extraction and swap
     - 4 (plans), 12
     - 10:39:02
     - 56.8 min
   * - touch-up stage
     - 8
     - 11:35:48
     - 8.1 min
   * - final stage (names, fill, report, GDS)
     - 8
     - 11:43:52
     - 6.1 min

From the empty folder: 2 h 08 min to the routed database, 3 h 22 min to the final
database and GDS (run r19: 2 h 40 min and 4 h 10 min beside a study). No DRT-1231
stop in either router session.

Figures of the flow
-------------------

- Global routing: overflow 0 on every layer; after its repairs -48.7 ps of setup
  (r19 -29.3) and +6.4 ps of hold in the flow's view.
- Swap stage (5 ps margin): SS setup -74.5 ps before (TNS -737.1 ps), -12.0 after
  (TNS -26.5); FF hold +0.3 ps.
- Fix stage plans: 8 registers clocked one tree stage earlier (RwD and Req select
  copies, ``u_retry/send_retry_req``), 1 hold buffer taken out
  (``u_staging/port_line[156]``), 19 slow nets given a driver (``net19721`` 461.7 ps
  the worst), 28 delay cells; 105 nets changed and 47 cells added, then the whole
  block routed again (0 markers after 8 rounds).
- Second swap: SS setup -16.4 ps before (TNS -176.5), +3.2 ps after; FF hold +2.7
  ps.
- Touch-up: FF ``scan_shift`` planned ``port_line[156]`` (+6.0 ps) and
  ``port_line[58]`` (+7.7 ps), two input buffers one flavour slower, +8.6 and +14.0
  ps after; FF ``rate_a`` and SS ``scan_shift`` nothing; SS ``rate_a`` left five
  ``early`` lines (setup +0.1 to +8.2 ps at RwD and Req select copies) and five slow
  nets: ``net19721`` 610.8 ps (113 pins), ``net20323`` 348.7, ``net18874`` 341.3,
  ``net17229`` 318.3 and ``net29309`` 294.5 ps at SS. Four of them were among the
  fix stage's driven nets, read there at 461.7 to 312.3 ps before its route of the
  whole block. So the electrical pending row was kept for the sign-off run.

Sign-off and the project's scripts
----------------------------------

The steps of ``make signoff`` after ``make final`` ran by hand, with the scripts
beside the sign-off run instead of after it: the hash list of every file the run
reads (``scripts/file_hashes.sh``, 40 files), ``signoff run signoff/steatite_ll.toml
-j 13 --record --out build/signoff/full`` (11:50 to 12:53, 63 min), and
``scripts/own_checks.sh`` from 11:52 to 12:09. The hash lists before and after were
equal. The electrical pending row was kept, with r20's text, because the touch-up
named slow nets at SS.

::

    FAIL  slack        62 of 63 items passed, 1197 s
            fail setup/scan_shift/SS: -0.040511 ns (at least 0), rst_ll_n to u_tx_output/skid_valid$_SDFFE_PP0P_/D; 21 of 58181 endpoints miss, by 0.2405 ns in all
    OPEN  electrical   10 of 19 items passed, 1191 s
            fail slew/rate_a/SS: 149 pins over; worst u_tx_output/skid_data[455]$_DFF_P_/SE 0.6108 ns (at most 0.32), ...
    FAIL  rtl          4 of 6 items passed, 2218 s
            fail registers: 44 of 27066 registers' next states differ from the RTL: u_ahb_regs.hreadyout_reg, u_ahb_regs.hresp_reg, u_ahb_regs.state[0], u_ahb_regs.state[1], u_ahb_regs.wdata_reg[0] and 39 more
            error macros: 35 of 1755 macro inputs are undecided, with differences elsewhere: ...
            note: 2 registers of the final netlist have no partner: u_ahb_regs.state[2], u_ahb_regs.state[3]
    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 51905 (at most 51900)
    SIGNOFF FAIL steatite_ll (not signed off): 24 passed; failed: rtl, slack, goals; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Crossings (8 of 8, with the narrowed waiver), equivalence, LVS, DRC, routing,
gate simulation, bench, coverage, mutants, clocks, power (147.9 mW at TT, an
estimate) and drop pass. Worst slacks from ``timing/*/sta.tsv``:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - ``rate_a``
     - +0.1 (output ``m2s_rwd_be[23]`` from the RwD select copy 25) / +70.1 / +104.0
     - +16.7 / +8.5 / +2.7 (an RwD queue entry's scan input)
   * - ``rate_b``
     - +238.2 / +364.9 / +432.9
     - +16.7 / +8.5 / +2.7
   * - ``scan_shift``
     - -40.5 (``rst_ll_n`` to ``u_tx_output/skid_valid``) / +245.2 / +386.7
     - +2.8 / +6.1 / +2.7

The project's scripts: four-state reset, scan flush, rate switch, latency (receive
7 cycles, replay 12 of 14), SLVT share (11.51% of 93,073 standard cells) and the
floorplan rules pass; the clock scripts fail on insertion::

    FAIL insertion SS rate_a: 353.4 ps at u_rx/u_req_queue/read_place[19]$_SDFFE_PN0P_/CLK, at most 350.0
    FAIL insertion SS rate_b: 352.3 ps at u_rx/u_req_queue/read_place[19]$_SDFFE_PN0P_/CLK, at most 350.0
    PASS skew SS rate_a clk_ll: 61.7 ps over 26758 sinks, latest u_rx/u_req_queue/read_place[19]$_SDFFE_PN0P_/CLK (flop), at most 80.0

Causes
------

- ``slack``: in ``scan_shift`` the reset synchronizers pass ``rst_ll_n`` straight
  through, and the one rate-A period that bounds the asynchronous inputs then runs
  to every flop behind the link layer's reset tree. Here that tree's deepest
  branch is three buffers in a chain (42, 56 and 40 loads), 0.91 ns from the pin.
  Run r19 read +121.3 ps in this mode and corner. No stage times this path: the
  flow's repairs run with ``test_mode`` at 0, where the tree starts at
  ``u_reset_ll.stage2_reg``, and the touch-up plans only hold in ``scan_shift``.
- ``electrical``: the fix stage gave each slow net a ``BUFx4f`` after its own driver
  (flow/eco_fix.tcl). For ``net19721``, 112 scan-enable pins of transmit output
  registers, that made the driver weaker: 461.7 ps before the edit, 610.8 ps after the
  route of the whole block. ``net20323`` (the enable of 39 clock gates), ``net18874``
  (54 OA22 inputs) and ``net17229`` went the same way.
- ``rtl``: the mended reset branch of ``ahb_regs`` made its state a machine that
  Yosys extracts, and synthesis re-encoded it in four registers, which the check
  cannot pair (run r5 had the same with ``rate_ctrl``). ``flow/synth_keep.tcl`` now
  keeps ``ahb_regs``' encoding as well. A synthesis with it gives
  ``u_ahb_regs/state[0]`` and ``[1]``, and ``signoff run --only rtl`` on its floorplan
  database (``files.odb`` pointed at it in a scratch copy) passes 7 of 7 in 223 s,
  with 165 compare points on random cycles.
- ``goals``: the floorplan searched the core shape from the synthesized area, and
  the mended RTL's 13,203.9 um2 of cells (13,190.0 before) moved it to 187.920 x
  265.680 um, die 51,905 um2. ``flow/config.mk`` now fixes the core at 189.216 x
  263.520 um, the outline of runs r17 to r20 (die 51,837 um2, 53.05% at the start).
- Insertion: 353.4 ps at SS, 3.7 ps over r19's 349.7 on a new placement and tree, so
  the 0.3 ps margin of r19 did not hold.

The two flow changes come after this run and no routed run has them. What is not
done: a run of the flow with them from an empty folder, a scan_shift setup repair
of the reset tree, a drive edit that keeps the stronger of the two buffers, and any
views from this run.
