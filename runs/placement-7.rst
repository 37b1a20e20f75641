Placement 7: the staging channel sized by its nets, repair at global routing
============================================================================

Same RTL and synthesized netlist as placements 5 and 6 (55debad); the flow of commit
903df29 changes on placement 6:

* The staging block's central channel is sized by the replay channels' rule: its 3,207
  leaving nets on three quarters of the M3, M5 and M7 tracks, 66.96 um in place of 12.5.
  The block's west column now stands at x 55.7 um, above the first replay pair, 25 um
  above the field.
* Global routing repairs slew, load and setup with the routed lengths, legalizing and
  routing again what moved (``flow/grt.tcl``). Hold is still left for the revised tree.

.. code-block:: text

   Macros: channel for u_staging/... holds 679.6 um2 and 3207 leaving nets, 66.960 um wide
   Macros: u_staging/bank[0].half[0].u_ram/u_macro at 55.742 111.216 MY
   Macros: u_staging/bank[0].half[1].u_ram/u_macro at 155.952 111.216 R0

Global placement took 10.7 minutes on four threads (24.5 for placement 6, beside the
same router). 79,074 cells after legalization.

.. image:: placement-7.png

.. image:: placement-7-rudy.png

.. code-block:: text

   Before setup repair:            worst slack max -120.38   tns max -7038.33
   After setup repair:             worst slack max -0.31     tns max -0.31
   After the tree and its repair:  worst slack max -40.83    tns max -703.91
   Global routing, before repair:  worst slack max -55.04    tns max -1085.03
   Global routing, after repair:   worst slack max -38.47    tns max -55.30

The placement repair resized 440 cells (340 a Vt swap), inserted 11 buffers and
cloned 6. Global routing ended with no overflow, and 13% less wire than placement 5
(1,239,629 um against 1,375,374):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              901370        329571           36.56%             0 /  0 /  0
   M3             1329905        611466           45.98%             0 /  0 /  0
   M4             1020279        344783           33.79%             0 /  0 /  0
   M5             1107034        277381           25.06%             0 /  0 /  0
   M6              843446        198060           23.48%             0 /  0 /  0
   M7              847752         60679            7.16%             0 /  0 /  0
   Total          6049786       1821940           30.12%             0 /  0 /  0

The worst setup path after repair at global routing ends at the transmit port gate's
enable (the clock gate's clock comes a subtree earlier than its flops', as after the
tree of placement 5); the east outputs follow within 6 ps:

.. code-block:: text

   u_tx_output/u_port_gate/u_cell/ENA (ICGx2_ASAP7_75t_R) 1177.17 1215.64  -38.47 (VIOLATED)
   m2s_rwd_data[312] (output)            937.94  943.51   -5.57 (VIOLATED)
   m2s_rwd_data[316] (output)            937.94  942.31   -4.36 (VIOLATED)

The hold figure of the flow (-108 ps, both corners in one session) is not sign-off's and
was not repaired. Detailed routing of this placement was started at the end of the
session on the pinned 12 threads; its outcome is in the routing record, if any, or not
reached.
