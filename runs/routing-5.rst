Placement 5: global and detailed routing
========================================

The database of placement 5 after the tree and its setup repair went to global
routing. The stock step did not remove its overflow: after 30 rounds the total stayed
near 1,100, spread over 545 gcells that were over by 1 to 3 tracks, nearly all of them
along the staging macros' pin edge above the replay field (x 108 to 122 um, y 53 to
108 um), where every SRAM pin sits on the left edge on M4. The congestion reports of
rounds 5 and 10 had 798 and 544 gcells and a total of 1,104 and 1,119. With
``-allow_congestion`` the stock step then stopped at its second routing after the power
recovery (GRT-0116), so the flow now runs its own step (``flow/grt.tcl``) with ten
rounds and overflow allowed.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              903630        366367           40.54%             2 /  0 /  6
   M3             1331519        634284           47.64%             0 /  3 / 66
   M4             1023130        387143           37.84%             4 /  0 / 200
   M5             1111241        302437           27.22%             1 /  3 / 89
   M6              843490        227548           26.98%             4 /  0 / 333
   M7              847752        116869           13.79%             1 /  4 / 62
   Total          6060762       2034648           33.57%            12 / 10 / 756

   worst slack max -133.90
   worst slack min -232.46
   tns max -7179.07

Setup at global routing, with both corners loaded in one session, was -134 ps
against -41.6 ps at placement parasitics after the tree; the hold figure mixes the
corners and is not the sign-off one. Detailed routing on 12 threads took 37 minutes
for its first round, in 38 GB, and left 39,475 markers, most of them on M2 and M3
(shorts, end-of-line keep-outs and spacing) in the same corner.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 39475.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing      903    773      0   2205      0    681      0    223      0     88      0      9
   Short                0   3960    223   1598     29    679     32    303     11    190      3     25
   eolKeepOut           0   6720      0   1549      0   1320      0    444      0    147      0     18

The later rounds went 5,600, 3,947, 414, 215, 202, 198 and 185 markers, from about
20 minutes a round down to 2 and then up to 5 as the rest clustered, and the router
was still in its eighth round of 64 when the session ended, so no routed database
was written and no routed figure exists yet. The flow now stops the router after 20
rounds (``flow/flow.mk``), so that the next run ends in bounded time and the routing
check reports the markers left.

The cause is in the floorplan: the staging macros' pins face a channel that also
carries the replay field's and the packer's wires. Widening that channel, or turning
the staging column so that its pins face the open core, is the fix that the next
floorplan revision needs.

Routed run r5 and its sign-off (session of 2026-12-24)
------------------------------------------------------

The router (20 rounds, 12 threads) finished in 4 h 3 min, 44.7 GB at most, and left
22 markers (rounds: 39,475, 5,600, 3,947, 414, 215, 202, 198, 185, 185, 170, 151, 131,
107, 65, 64, 64, 19, then 22 after the antenna pass, which found 0 violations). The
final step wrote the GDS. ``signoff run`` then ran in six partitions side by side, each
with ``--only`` and its own ``--out`` and ``--record`` (so no single complete run and no
overall verdict; the partitions' ``record`` and the ``goals`` item macro_area_um2 errored
because those partitions measured no figure of their own).

.. image:: routing-5.png

.. code-block:: text

   PASS lock design bench coverage mutants gatesim(24 of 24) size structure equiv crossings
   PASS placement macros grid power ir drc(3 of 3) parasitics corners sdc constrained exceptions
   N/A  antenna (kit has no antenna rules) frozen rebuilt levels faults
   FAIL rtl         13 of 27061 registers differ (u_rate_ctrl.state re-encoded)
   FAIL routing     3 of 13 items: the 22 markers at the staging corner
   FAIL lvs         6 shorts, same place
   FAIL slack       setup -118.8 ps rate_a SS (103 endpoints); hold -191.8 ps SS, 9,994 endpoints
   FAIL clocks      port skew 115 ps at SS (44.4 allowed)
   FAIL electrical  311 slew pins at SS, worst the transmit gates' SE 2.29 ns

Own scripts on the final netlist (``scripts/own_checks.sh``, session of 2026-12-24):
four-state reset, scan flush, rate switch and latency PASS; clocks FAIL (insertion
711 ps SS, skew 232 ps SS, modes 1.0 ps apart, SLVT 6.07%); the floorplan check PASS
with the check of that day (it took 435 s).

The complete sign-off run (session of 2026-12-24, evening)
----------------------------------------------------------

One complete ``signoff run signoff/steatite_ll.toml -j 6 --record`` on the same files of
run r5, in all three modes at SS, TT and FF, took 14,231 s (3 h 57 min) beside other
runs, and wrote the same 19 figures to ``runs/signoff.csv`` as the partitions had:

.. code-block:: text

   PASS lock size structure placement design grid equiv crossings bench parasitics corners
   PASS power coverage macros ir gatesim drc mutants exceptions constrained sdc goals
   N/A  frozen antenna rebuilt levels faults record
   OPEN rtl routing lvs slack clocks electrical      (each failing item has its pending row)
   SIGNOFF OPEN steatite_ll (not signed off): 22 passed; open: rtl, routing, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/rate_a/SS:  -0.11879 ns, u_packer/hdr_body[100] to u_tx_output/u_crc/partial[1][7]; 103 of 55331 endpoints
   output_setup/rate_a/SS: -0.075195 ns, u_rx/u_req_queue/copy[3].u_select/select to m2s_req_hdr[72]; 45 of 1358
   hold/rate_a/SS:   -0.19181 ns, u_packer/hdr_body[113] to u_staging/line[259]/SI; 9994 of 55322 endpoints
   hold/rate_a/FF:   -0.19549 ns, same path; 16944 of 55322 endpoints
   hold/scan_shift/SS: -0.33645 ns, u_cdc_handshake/request_reg to u_cdc_handshake/u_sync_request/stage1_reg/D
   port_skew/rate_a/SS/clk_ll: 0.11519 ns (at most 0.044445), u_staging/port_line[300]; 180 of 3270 port registers
   slew/rate_a/SS: 311 pins over; worst u_tx_output/u_skid_gate/u_cell/SE 2.289 ns (at most 0.32)
   routing: 22 markers in 10 rule items at x 106 to 121 um, y 83 to 90 um; lvs: 6 shorts there
   rtl registers: 1622 of 27023 registers' next states differ from the RTL (1611 unmatched,
   11 differ); 35 of 1755 macro inputs undecided

The figures match the partitions' except the RTL match. On the same synthesized and
final netlists and the same RTL, the partition run of the morning left 2 registers
unmatched and 11 differing (13 of 27,061), the complete run 1,611 unmatched (mostly in
``u_drs_queue``) and the same 11 differing (1,622 of 27,023). The commands that the two
runs wrote are the same but for their folders; the cause was not found. Both count as
failing, and the row in ``signoff/pending`` gives both.

With the floorplan check as committed now (it wants every channel mouth open), run
r5's placement fails it: 8 of 9 pin channels have an open mouth (the single replay
macro's channel has none), in 412 s.
