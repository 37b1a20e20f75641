Run r20: the touch-up stage on run r19's fix database, then final and sign-off
===============================================================================

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record`` in /work/main at commit
c2b6703 (RTL 55debad), started at 23:14, with ``build/`` the link to run r19's
folder (/var/cache/steatite/build-r19). This is not a run from an empty folder:
every stage up to the fix stage found its input hash equal to run r19's and was
taken over (synthesis 13:37 to the fix stage's 17:38, flow of b9ee831, whose files
for those stages are equal in c2b6703); the new touch-up stage, the final stage,
the sign-off command and the project's scripts ran. The synthesized netlist in the
run's hash list is r19's (written 13:37).

Why a touch-up stage
--------------------

Run r19's sign-off failed on one hold endpoint at FF in ``scan_shift`` (-0.25 ps,
``s2m_drs_data[236]`` into ``u_staging/port_line[236]``) and on 33 slew pins of
``net16412`` (338.1 ps at SS, 351.2 at FF, against 320). Both were inside the fix
stage's margins when it planned, and moved when the stage then routed the whole block
again (runs/run-r19.rst). The touch-up plans again on the fix stage's own extraction
(``5_6_reswap_before.spef``), with the fix stage's plan script, one corner and one
mode a session.

Its plans on r19's fixed database (same for all three attempts below):

- FF ``scan_shift``: 8 hold endpoints within the 8 ps margin, all from ports:
  ``port_line[236]`` at +3.7 ps (sign-off read -0.25), ``port_line[189]``,
  ``[114]``, ``[186]``, ``[187]``, ``[415]``, ``[55]`` and ``u_rx/u_frontend/r1_flit[31]``
  at +7.5 to +8.0 ps;
- FF ``rate_a``: ``port_line[236]`` at +7.5 ps; SS ``scan_shift``: none;
- SS ``rate_a``: slow nets ``net16412`` (338.1 ps; ``BUFx10`` ``place16453``, 92
  loads, the select of 46 NAND2/OA21 pairs) and ``net19724`` (310.4 ps; ``BUFx10``
  ``place19765``, 61 scan-enable pins and a buffer); three ``early`` lines (setup
  +7.5 to +8.7 ps from RwD select copies), left.

A trial session at SS on the fixed database: ``place16453`` at the driver reads
113 ps of output slew and the far pin ``_072795_/B`` 338 ps (FF: 22 and 351 ps). The
net's extraction holds 16.4 fF of wire and 8.4 kOhm over 274 resistors, so the far
pins' slew comes from the wire, and an SLVT driver reads 329 ps (FF 348.5): no
flavour swap mends it.

Three attempts
--------------

1. Commit a3c5b80 (20:36 to 21:33, stopped): a delay cell (``HB1xp67``) at each of
   the 8 hold endpoints (setup at SS 103 to 146 ps), and each slow net split by a
   twin of its driver on the driver's input net; 22 nets routed again, the router at
   12 threads (45.8 GB peak). It stopped once on an untouched pin (DRT-1231,
   ``u_rx/u_rwd_queue/entry[1].data[420]`` SE, the same pin as on run r18) and then
   read 269, 108, 82, 68, 68 and 65 markers, 65 to its last round. 33 of them were
   shorts along the long input nets that the delay cells split: ``port_line[55]``'s D
   net runs 80 um from its input buffer at the east pins (189.7, 82.9) to the
   register at (111.7, 124.2), and was laid on the tracks of two other long nets for
   30 um on M6 and 20 um on M5. Stopped in its first marker round.
2. Commit 4918b19 (21:47 to 23:13, stopped): hold by flavour swaps (below), and the
   twins on the slow nets themselves (setup through them 54.6 and 116.2 ps at SS), 4
   nets routed again. The router stopped once on the same pin, then read 127, 50,
   43, 29, 29 and 27 markers, 27 to its 20th round; a marker round routed the 20
   named signal nets again (the router from 167 back to 27) and kept them. The 27:
   16 shorts and keep-outs on the twins' nets (``net16412`` against the lower staging
   bank's ``wdata[43]``, ``wdata[51]`` and ``net813`` near (99.7, 129.4); the new
   net against ``_003482_`` and ``net23644``; ``net19724`` and the second twin's net
   against five nets near (33 to 44, 215 to 219)), and 11 metal-spacing markers
   between clock trunk nets (``clk_ll_root_clk``, ``clknet_0_clk_ll_root_clk``,
   ``clknet_1_1_0_clk_ll_root_clk``, ``clknet_1_0_0_clk_ll_root_clk``,
   ``clknet_0_clk_fab_tree``) and the M1/M2 rails, at the same places as in the first
   attempt, on wires that the fix stage's router had finished with 0 markers and
   that sign-off's routing check passed on r19. The marker round would have routed
   those trunk nets again, with r19's insertion 0.3 ps under its limit.
3. Commit c2b6703 (this run): the flavour swaps alone; the slow nets are reported
   and left.

The touch-up stage (c2b6703)
----------------------------

``flow/eco_touchup_swap.tcl`` sets the fix stage's plan settings and sources
``flow/eco_fix_plan.tcl``, so each session plans on its input and acts in the same
view. For each planned hold endpoint, the cells on its worst hold path go one flavour
slower, from the endpoint back while each drives that path alone (one load), so no
other endpoint's timing changes; the sessions run FF ``scan_shift``, FF ``rate_a``,
SS ``scan_shift`` and SS ``rate_a`` (8 threads each), each on the database of the one
before. The last reads setup at SS at the endpoints of the others' plans. Then the
flavour swap (``flow/eco_swap.tcl``) runs once more on the same extraction (no wire
changed).

From the stage's logs (23:14:30 to 23:25:42, 11.2 min; the final stage to 23:33:33,
7.9 min):

- FF ``scan_shift``: 9 cells made slower (8 input buffers ``BUFx2`` and one
  ``BUFx3`` from LVT to RVT, one round); the 8 endpoints read +9.9 to +13.8 ps after
  (``port_line[236]`` +3.7 to +9.9 ps).
- FF ``rate_a`` and SS ``scan_shift``: nothing within the margin after that.
- SS ``rate_a``: setup at the 8 endpoints +84.8 to +136.7 ps; ``net16412`` (338.1
  ps) and ``net19724`` (310.4 ps) left; the three ``early`` lines left.
- Second swap (flow view, both corners): SS setup +6.4 ps, FF hold +3.0 ps before
  and after; 0 cells swapped.

Sign-off
--------

The sign-off command (``build/signoff/full``, ``-j 14``, ``--record``; 23:33 to
01:19, 106 min, its two last SS timing audits on one thread each for about 50 min)
ended::

    OPEN  electrical   10 of 19 items passed, 1623 s
    FAIL  slack        63 of 64 items passed, 1637 s
            fail pending/hold/scan_shift/FF: nothing fails under the pending row steatite_ll:slack:hold/scan_shift/FF: remove the row
    SIGNOFF FAIL steatite_ll (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

So every setup and hold item passed in every mode and corner; the one failed item of
``slack`` is the stale pending row of r19's hold miss, which this run had mended and
which the commit with this record removes. ``electrical`` stands open on its pending
row: 33 pins of ``net16412`` at 338.1 ps at SS (32 at TT, 336.6 ps; 34 at FF, 351.2
ps). Every other check passed, among them routing (5 of 5; its note: nets with a
non-default rule are held to the LEF's spacing), DRC, LVS, equivalence, the RTL
match, gate simulation, crossings, clocks, exceptions, constrained, sdc, drop, power,
coverage, mutants and bench. The hashes of the files that the run read are equal
before and after it. ``runs/signoff.csv`` now holds hold +3.0 ps (r19 -0.25); its
other figures are r19's.

With the row removed, ``signoff run --only slack -j 6 --out build/signoff/slack`` on
the same files (01:20 to 01:32, beside the scripts) ended::

    PASS  slack        63 of 63 items passed, 719 s
    figures: period_ns=0.8889 setup_slack_ns=0.007521 hold_slack_ns=0.003041

The complete run with that pending file, which would read ``electrical`` as open and
end SIGNOFF OPEN, was not run.

Worst slacks read from ``timing/*/sta.tsv`` (outputs included):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - ``rate_a`` SS
     - +7.5 at the output ``m2s_rwd_data[90]`` (from RwD select copy 7); +12.6
       between registers and from inputs (``rx_flit_data[202]`` to
       ``u_rx/u_frontend/r1_flit[202]``)
     - +28.3
   * - ``rate_a`` TT
     - +70.7 (output ``m2s_rwd_data[441]``)
     - +13.3
   * - ``rate_a`` FF
     - +105.5 (output ``m2s_rwd_data[441]``)
     - +3.0 (``u_rx/u_rwd_queue/entry[2].data[257]`` to ``slot[0].data[257]``)
   * - ``rate_b`` SS, TT, FF
     - +271.1, +381.7, +434.4
     - +28.3, +13.3, +3.0
   * - ``scan_shift`` SS
     - +121.3
     - +16.3 (``scan_in[11]`` to an RwD queue entry's SI)
   * - ``scan_shift`` TT
     - +346.3
     - +10.7 (``s2m_drs_data[61]`` to ``u_staging/port_line[61]``)
   * - ``scan_shift`` FF
     - +448.2
     - +3.0 (as in the rate modes); ``port_line[236]`` +6.0 (r19 -0.25), the
       staging port registers from +4.1 (``port_line[354]``)

The project's scripts
---------------------

Run by the target after the sign-off command (``scripts/own_checks.sh``, from
/work/main/build/own, 01:20 to 01:46): ``6 passed, 0 failed`` (fourstate 57 s, scan
flush 132 s, rate switch 306 s, latency 279 s, clocks 507 s, floorplan 255 s), and
``make signoff`` exited with 2 from the sign-off command's FAIL::

    PASS insertion SS rate_a: 349.7 ps at u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK, at most 350.0
    PASS insertion SS rate_b: 348.8 ps at u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK, at most 350.0
    PASS modes SS: rate_a 349.7, rate_b 348.8, 0.9 ps apart, at most 20.0
    PASS skew SS rate_a clk_ll: 63.7 ps over 26756 sinks, latest u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK (flop), at most 80.0
    PASS slvt_share: 11.58% of 92463 standard cells are SLVT, at most 32%
    latency: worst receive latency 7 cycles (bound 7), worst replay latency 12 cycles (bound 14)
    PASS scan_chains: 40 chains over 26774 scan flops, longest 686 (800 at most)

The clock figures equal r19's, as the touch-up changed no clock cell or wire.

Stages of this run
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - from
     - wall time
   * - synthesis to the fix stage
     - 
     - (run r19)
     - taken over by hash
   * - touch-up: four swap sessions (FF ``scan_shift``, FF ``rate_a``, SS
       ``scan_shift``, SS ``rate_a``), then the flavour swap
     - 8
     - 23:14:30
     - 9.2 and 2.0 min (11.2 min)
   * - final stage (names, fill, report, GDS)
     - 8
     - 23:25:42
     - 7.9 min
   * - sign-off command (``-j 14``), then the project's scripts
     - 14
     - 23:33:34
     - 106 min, then the scripts 25.6 min (one after another)

With r19's stages to the fix stage (4 h 3 min from the empty folder), one ``make
signoff`` from an empty folder with this flow would take about 4 h 22 min to the GDS,
then the sign-off run and the scripts; no run has done that yet.

Noticed and left
----------------

- Every re-run of pin access on this database stops on the same untouched pin,
  ``u_rx/u_rwd_queue/entry[1].data[420]`` SE (DRT-1231; runs r18 and both
  touch-up attempts), which costs about 12 minutes of router each time.
- The router in a new session reads 11 spacing markers between clock trunk nets and
  the rails that its own route of the whole block had finished without; sign-off's
  routing check holds nets with a non-default rule to the LEF's spacing and passes
  them, so they are the trunk rule's double spacing. A marker round on the changed
  nets would route those trunk nets again.
- In the swap stage (``flow/eco_swap.tcl``), ``path_cells`` takes the cell of the
  path's last pin as its endpoint and skips the first cell it meets as the startpoint
  ("the startpoint register included", "endpoint registers left alone"), but the
  timer lists a path's pins endpoint first (seen in the touch-up's trial session:
  ``port_line[236]/D``, ``input862/Y``, ``input862/A``, ``s2m_drs_data[236]``). So its
  setup rounds leave out the launching register, or for a port the first cell after
  it, and may swap the capturing register. Read from the code and that session's
  listing; not checked on a swap run, and not changed here (the swap stage and every
  stage after it would run again).
- The three ``early`` lines (setup +7.5 to +8.7 ps at SS from RwD select copies 7, 22
  and 11 to the east outputs) are within the fix stage's margin and left; sign-off
  reads +7.5 ps there.

.. image:: run-r20-final.png
   :alt: run r20's final database (the touch-up changed nine cells' flavour and no wire)
