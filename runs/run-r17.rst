Run r17: staging banks one grid step apart (to detailed routing)
================================================================

Commit 767c64d (flow/macros.tcl: bank 1 of the staging block 2.16 um, one
vertical grid step, above bank 0), RTL 55debad. ``make grt`` in the project
folder, whose synthesis stage (run r16's, hash unchanged) was kept; every stage
from the floorplan on ran from scratch. Then ``make route`` (12 threads), once
the sign-off run of r15c had ended, since the router (43 GB) fits beside
nothing heavy. Then ``make swap`` (3 min). The fix and final stages had no
time left before landing.

Congestion map after global routing: ``run-r17-grt-rudy.png``.

Figures
-------

- Floorplan: the upper staging macros at y = 160.176 um (r15: 158.016, abutted;
  r16: 158.556, off the M4 tracks). The floorplan check passes on placement 15
  (``make -o .../placed.odb fpcheck``, 0 failed).
- Placement repair (ideal clocks): -145.1 ps before and -0.6 ps after (the repair table's ``final`` row reads -0.3).
- Tree stage: 7,879 hold buffers; ``scan_shift`` hold: 179 (r15: 7,151 and 598).
- Global routing: overflow 0 on every layer; setup repair ``final`` row at
  +4.2 ps with the 25 ps margin read (r15: -28.7, r16: -3.1), 68 buffers and
  935 cells resized; hold repair 1,281 buffers, +10.0 ps (the flow's margin).
- Stage times beside run r15c's ECO router and sign-off: floorplan 3.5 min,
  placement 24 min (4 threads), tree stage 17 min, global routing 30 min.

- Detailed routing: 55 min (23:08 to 00:04; the router alone 54.9 min, 43.4 GB
  peak). Its rounds went 40,915, 6,418, 5,024, 480, 47, 6, 6 and 0 markers, and
  it stopped there: ``5_route_drc.rpt`` is empty. The two M4 markers at the upper
  staging macros' ``rdata[0]`` that r13, r15 and r15c kept are gone, with no new
  one (r15: 2 markers after 20 rounds, 66.9 min).

- Flavour-swap stage, in the flow's view (flow SDC, both corners in one
  session, the routed database's extraction)::

    eco_swap: before slow setup -7.9 ps (TNS -37.2 ps), hold 1.3 ps
    eco_swap: before fast setup 102.7 ps (TNS 0.0 ps), hold -1.4 ps
    eco_swap: setup round 1: 36 cells swapped, 0 taken back
    eco_swap: after slow setup 0.6 ps (TNS 0.0 ps), hold 1.3 ps
    eco_swap: after fast setup 102.7 ps (TNS 0.0 ps), hold -1.4 ps

  (r15 after the swap: -19.0 ps.) Sign-off reads each mode and corner in a
  session of its own, and the fix stage plans that way too.

Fix stage (commit 87774c8)
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` in the project folder took the swapped
database on (plans from 01:07, the stage's session until 02:11):

- Plans: SS ``rate_a`` 11 ``early`` candidates (select copies and
  ``u_retry/send_retry_ack``, setup +2.7 to +7.6 ps in this view, none below
  0), 11 ``drive`` nets (pins at 298 to 327 ps against 320), 3 notes (an input
  port at +2.2 ps, ``s2m_drs_valid`` at +3.9, a transmit port register under
  the port gate at +2.7); FF ``rate_a`` 15 and FF ``scan_shift`` 37 hold lines.
- Edits: 1 register clocked one stage earlier (the other 10 left: 3 for the
  setup into them, 6 select copies for the hold at the next flop's scan input
  only, and ``send_retry_ack`` for the hold on another path; the later
  ``hold_si`` plan lines take the scan inputs apart),
  11 BUFx4f drivers, 39 HB1xp67 delay cells; 102 nets to route again.
- Router: three attempts stopped in pin access on pins that the stage did not
  touch (DRT-1231: ``u_rx/u_rwd_queue/entry[5].data[625]/D``, then
  ``entry[20].data[355]/SE`` and ``entry[1].data[420]/SE``, the last named in
  the second attempt's log already but left by the retry, which took only
  the last pin), about 8 minutes each; the fourth ran 20 rounds (23.2 min, 45.9
  GB peak) and stopped improving at 515 markers from round 6 (1,262, 575, 572,
  532, 527, 521, 515, ...): 347 shorts, 108 end-of-line keep-outs, 40 spacing,
  on 148 nets, the new cells' nets and the nets that they split (the west
  port edge near ``eco_fix_drive_1`` the most, some at the power straps).
- The stage's session wrote ``5_5_fix.odb`` and its SDC and then stopped on a
  line of ``flow/eco_fix.tcl`` that had been edited in the checkout while it
  ran (the interpreter reads the script as it goes); its two copy steps were
  run by hand, and the sign-off run that had begun was stopped at the final
  stage, since the database had 515 markers.

Marker rounds (commit ec958c8)
------------------------------

The stage now ends with up to two rounds in which every signal net that a
marker names loses its wires and the router runs again
(``flow/eco_route.tcl``). ``scripts/study/fix_reroute.tcl`` ran those rounds on
the stage's database (ORFS ``run``, 12 threads, 02:19 to 02:53): 146 nets routed
again, rounds 1,156, 102, 50, 23, 23 and 0 markers (router 28.4 min, 45.9 GB
peak). Then ``make -o .../fixed.odb final`` and the sign-off target's commands
(``-j 8``, beside run r18's global routing; /var/cache/steatite/r17_signoff.sh).

Sign-off of the rerouted database
---------------------------------

``signoff run`` (-j 8, from 02:59 with the final stage; stopped at 04:44, 1 h 45
min in, while its timing audits at SS were still running, once the result below
had called for another pass): 23 checks passed (lvs, drc 3/3, gatesim 24/24,
equiv, rtl, mutants, bench, coverage, power, ir, electrical, crossings,
macros, corners, parasitics, design, placement, size, structure, grid, lock).
``routing`` failed only on its stale pending row ("nothing fails under the
pending row steatite_ll:routing: remove the row"): the routing check passes
on this database. ``slack`` was open on one item::

    fail hold/scan_shift/SS: -0.003369 ns (at least 0), scan_in[23] to
    u_rx/u_rwd_queue/entry[12].data[652]$_DFF_P_/SI; 1 of 58009 endpoints miss

Setup passes in every mode and corner, outputs included, and hold passes at
FF in all three modes. The clocks, sdc, constrained and exceptions checks and
the project's scripts had not reported when the run was stopped.

The miss is at SS, where a port's hold is tightest (the tree's latency is
longest), and on a register behind a clock gate: in the flow's ``scan_shift``
view OpenSTA passed no clock through a gate whose SE (``test_mode``) is held at
1, so that register was unclocked there and no plan could see the path. The
plans now hold the gates' SE pins at 0 in ``scan_shift`` (the clock passes as in
shift) and plan hold at SS in ``scan_shift`` as well; on this database the SS
plan reads the path at +2.6 ps (sign-off's port budget counts from a register
5.9 ps earlier than the flow's, ``entry[9].data[426]`` against
``u_rx/u_frontend/r1_flit[208]``).

Second hold pass
----------------

``scripts/study/fix_pass2.sh`` (commit 29c38d5 and later): extraction of the
fixed database, the hold plans (FF ``rate_a``: none; FF ``scan_shift``: 3 scan
inputs at +5.9 to +6.8 ps; SS ``scan_shift``: ``scan_in[23]`` at +2.6 ps), then
the stage's edits and router with ``FIX_INPUT``. A first launch, before the
plans held the clock gates open, planned nothing and was stopped in its router
(it had started beside the sign-off run on a stale end-of-run file). Its next try stopped with
FLW-0953 (the new delay cell was named like a first-pass cell); commit
842dd1e finds the new instance by the names that were not there before, and
the edits then ran by /var/cache/steatite/r17_pass2_edit.sh: 4 HB1xp67 delay
cells, 8 nets routed again.

Its router (12 threads, 05:01 to 05:38): pin access with no DRT-1231 stop,
rounds 67, 18, 18, 2, 2 and 0 markers (27.7 min, 45.0 GB peak); the marker
rounds had nothing to do. ``fixed.odb`` is this pass's database.

Sign-off of the second pass
---------------------------

/var/cache/steatite/r17_signoff.sh: ``make -o .../fixed.odb final``, then the
sign-off command (-j 14, ``--record``) with the project's scripts beside it (not
after it, for time). At landing the run had not ended; reported by then
(seconds into the run) 23 checks, each passing: size, placement, structure,
design, grid (58 to 113), crossings (293), equiv (690), lvs (1129), macros,
coverage, parasitics, electrical, slack, corners (1977 to 2088), power (2166),
bench (2176), ir (2444; 1.10% VDD, 1.18% VSS), drc 3/3 (2640), mutants (2754),
gatesim 24/24 (2763), rtl (2951) and routing 5/5 (3348), and lock. Not reported
when it was stopped at landing (about 1 h in): clocks, sdc, constrained and
exceptions (the SS timing audits, which took over 50 minutes on one thread
each in the first run). So the run has no verdict.

``slack`` passes all 63 items: setup and hold in every mode and corner, the
first run's ``scan_shift`` miss included.

The project's scripts on this database (build/own): four-state reset, scan
flush, rate switch, latency bounds and floorplan rules pass; the clock scripts
fail on insertion only::

    corner mode    pin     input  sinks     min    mean     max  late max    root          macros  latest sink
    SS     rate_a  clk_ra    5.0  26756   290.2   325.2   358.5     388.7    56.3  316.8 to 344.5  u_rx/u_req_queue/entry[9].data[25]$_DFF_P_/CLK (flop)
    SS     rate_b  clk_rb    5.1  26756   289.3   324.3   357.6     388.0    55.3  315.9 to 343.6  u_rx/u_req_queue/entry[9].data[25]$_DFF_P_/CLK (flop)
    TT     rate_a  clk_ra    3.8  26756   232.2   261.4   295.6     320.3    42.4  255.4 to 280.7  u_rx/u_req_queue/entry[0].data[25]$_DFF_P_/CLK (flop)
    FF     rate_a  clk_ra    3.1  26756   202.0   228.5   264.4     286.5    34.8  223.6 to 247.6  u_rx/u_req_queue/entry[0].data[25]$_DFF_P_/CLK (flop)

  skew at SS 68.2 ps (``clk_ll``) and 2.3 ps (``clk_fab``), modes 0.9 ps apart,
  SLVT 11.42% of 93,235 standard cells.

Complete sign-off of the second pass
------------------------------------

The first sign-off run of the second pass was stopped at landing. On the next
session the sign-off target's commands ran again on the same final database
(its hashes equal those of the first run), from 07:50 to 08:56 (66 min, ``-j
14``, ``--record``), with the project's scripts beside it. The files' hashes
before and after the run are equal. Its last lines::

    PASS  routing      5 of 5 items passed, 2339 s
    PASS  exceptions   3 of 3 items passed, 3940 s
    PASS  clocks       21 of 21 items passed, 3942 s
    PASS  constrained  26 of 26 items passed, 3942 s
    PASS  sdc          35 of 35 items passed, 3948 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS steatite_ll: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slacks it read (``timing/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - ``rate_a`` SS
     - +1.3 (``rx_flit_data[478]`` to ``u_rx/u_frontend/r1_flit[478]``), outputs +3.1
     - +25.4
   * - ``rate_a`` FF
     - +104.0
     - +2.4 (a scan successor in the RwD queue)
   * - ``rate_b`` SS
     - +270.8
     - +25.4
   * - ``scan_shift`` SS
     - +116.7
     - +9.7 (``scan_in[16]`` to an RwD queue slot)

It wrote its figures to ``runs/signoff.csv``: 147.1 mW at TT in the workload,
cell area 17,552 um2, 178,195 timed endpoints. The project's scripts ran again
beside it with the figures above (insertion 358.5 ps at SS fails, the rest
passes). ``make handoff`` on this database (10.4 min, four jobs) passed all
102 view checks. The layout picture of the final database is
``run-r17-final.png``.
