Run r9: placement 8 with the hold repair in the tree stage
==========================================================

Placement 8's database (``runs/placement-8.rst``) through the tree and global routing
with the flow of commit 122c47d: the scan chains in the tree's leaf order, now traced
from their ``scan_in`` ports, then setup and hold repair in the tree stage
(``flow/cts_post.tcl``, hold margin 10 ps). Work folder
``/var/cache/steatite/build-r9``, not kept. Not detail-routed: global routing
overflowed.

Tree stage
----------

.. code-block:: text

   scan_restitch: 40 chains ..., links within one leaf net 3831 before and 24400 after
   After the tree, before repair:  worst slack max -184.99   worst slack min -92.35
   Setup repair, 927 s
   [INFO RSZ-0046] Found 4703 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6962 hold buffers.
   Took 409 seconds: repair_timing ... -hold -verbose
   After repair and legalization:  worst slack max -64.34   worst slack min 7.61   tns max -495.16

The hold repair's message counts 6,962 buffers; on placement 9 the same message said
7,915 where the database held 16,618 ``hold*`` buffers, so this count is low too
(placement 5, with the chains in place order,
stopped at the resizer's cap after 18,355 with -62 ns of hold left).

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              901723        392859           43.57%             2 /  0 / 10
   M3             1329905        756051           56.85%             0 /  3 / 34
   M4             1020279        391999           38.42%             3 /  0 / 49
   M5             1107034        358486           32.38%             0 /  3 / 43
   M6              843446        206254           24.45%             2 /  0 / 32
   M7              847752         85109           10.04%             0 /  2 / 32
   Total          6050139       2190758           36.21%             7 /  8 / 200

   [INFO GRT-0018] Total wirelength: 1506453 um
   Before repair at global routing:  worst slack max -334.56   tns max -38326.89
   [INFO RSZ-0038] Inserted 143 buffers in 79 nets.     (slew)
   [INFO RSZ-0051] Resized 514 instances ...            (setup, 620 s)
   After repair at global routing:   worst slack max -71.76    worst slack min -96.83   tns max -819.95

   u_rx/u_frontend/r1_flit[242]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1568.48 1640.23  -71.76 (VIOLATED)
   u_rx/u_req_queue/copy[3].u_select/select$_SDFFE_PN0P_/D     1529.94 1586.48  -56.54 (VIOLATED)

.. image:: run-r9.png

.. image:: run-r9-rudy.png

The estimated congestion is highest at the west edge's top, where the 529 ``rx_flit_*``
pins stand, along both staging columns' pin edges, and at the east edge
where ``s2m_*`` meets ``m2s_*``; the staging channel's upper mouth blockage leaves the
top middle empty, as in placement 8.

Hold, one corner at a time
--------------------------

The flow's hold figure mixes the corners. A study script
(``scripts/study/hold_by_corner.tcl``) read the global-routing database
with one corner's libraries at a time, the flow's SDC and placement parasitics, and
counted the flop and macro inputs with a hold miss:

.. code-block:: text

   HOLD_CLASSES FF: D 1277 SI 204 macro 261    worst slack min -58.12
   HOLD_CLASSES SS: D 5                        worst slack min -67.43   worst slack max -76.10

Sign-off on run r5 counted 16,944 endpoints with a hold miss at FF and 9,994 at SS. The
data inputs left at FF are not yet sorted by cause; the flow's repair, seeing both
corners at once, left them. These are not sign-off figures.

Correction, found with run r11: the study script read the SDC without
``::clock_tree_built`` set, so the port budgets counted from the ideal clock edge
while the clocks were propagated, and input paths read up to the tree's latency too
early for hold. The figures above overstate the misses at the ports; the script sets
the flag from then on, and run r11's record gives figures made with it.
