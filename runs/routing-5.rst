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

Own scripts on the final netlist (``scripts/own_checks.sh``): four-state reset, scan
flush, rate switch and latency PASS; clocks FAIL (insertion 711 ps SS, skew 232 ps SS,
modes 1.0 ps apart, SLVT 6.07%); the floorplan check had not finished at the session's
end.
