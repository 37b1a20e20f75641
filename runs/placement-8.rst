Placement 8: the committed floorplan, and the scan chains in the tree's leaf order
================================================================================

The flow of commit 9742588 on RTL 55debad. It differs from placement 7 in three
ways:

* the channel mouth blockages are clipped to the core's top edge (e12c0a7), so the
  staging block's central channel, whose mouth lies less than its own width below
  the top, gets one (placement 7 had none there, and failed the floorplan check);
* synthesis keeps the rate controller's state encoding (e89922f);
* after the tree, the scan chains are taken again in the order of the tree's leaf
  nets (``flow/scan_restitch.tcl``, 9742588).

Run r8, work folder ``/var/cache/steatite/build-r8`` (not kept with the repository); global
placement and its repair on the pinned 4 threads, beside the complete sign-off run of
r5.

Placement
---------

Global placement took 14.6 minutes; 84,796 instances with taps and macros. The
placement stage's setup repair (``flow/place_repair.tcl``, 607 s) resized 665 cells
(444 a Vt swap), inserted 25 buffers, removed 7 and cloned 13:

.. code-block:: text

   Before setup repair:   worst slack max -100.63   tns max -9636.58
   After setup repair:    worst slack max -13.45    tns max -40.21

   u_rx/u_req_queue/copy[3].u_select/select$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  833.74  847.19  -13.45 (VIOLATED)
   u_rx/u_req_queue/copy[2].u_select/select$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)  833.74  845.91  -12.17 (VIOLATED)

This is the placed figure of the committed floorplan: -13.45 ps at SS in ``rate_a``
with ideal clocks, within the specification's 5% of the period (-44.4 ps).

.. image:: placement-8.png

.. image:: placement-8-rudy.png

The blockage in the staging channel's mouth keeps the placer out of a 67 um wide
strip from the staging block's top to the core's top edge; it stays empty in the
picture.

Tree, with the chains in leaf order (flow 9742588)
--------------------------------------------------

The first tree-stage run used the stage before the restitch was committed and was
stopped; the one recorded here ran ``flow/scan_restitch.tcl`` after the macros were hung
on the tree:

.. code-block:: text

   scan_restitch: 40 chains of 685 ... 686 51 flops, links within one leaf net 3831 before
   and 24400 after, 85 unloaded buffers removed

   After the tree, before repair:  worst slack max -184.99   worst slack min -92.35
   After setup repair (887 s):     worst slack max -64.34    tns max -407.99

The setup repair resized 931 cells (684 a Vt swap), inserted 99 buffers and cloned 14;
the worst endpoint left is the transmit port gate's enable
(``u_tx_output/u_port_gate/u_cell/ENA``), whose clock comes a subtree ahead of its
flops', as in placements 5 and 7. Hold was not repaired in this run.

Before committing the restitch it was tried alone on placement 7's tree, at FF only with
placement parasitics (``scripts/study/restitch_try.tcl``): the scan inputs with a hold miss went
from 16,277 (total -216.8 ns, worst -117 ps) to 1,525 (-19.5 ns, -112 ps), and the
scan wiring from 93,385 um to 137,315 um. A first ordering, by each leaf's path from
the root within the stitch's chains, reached 15,822 links within a leaf but 403,499 um
of scan wiring, and was dropped.

Global routing (stopped in its setup repair)
--------------------------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              901723        401791           44.56%             5 /  0 / 11
   M3             1329905        775549           58.32%             0 /  6 / 101
   M4             1020279        383754           37.61%             7 /  0 / 62
   M5             1107034        352329           31.83%             0 /  8 / 104
   M6              843446        185677           22.01%             4 /  0 / 37
   M7              847752         66979            7.90%             0 /  3 / 40
   Total          6050139       2166079           35.80%            16 / 17 / 355

   [INFO GRT-0018] Total wirelength: 1487144 um
   Before repair at global routing:  worst slack max -686.60   tns max -569460.25

Ten extra rounds left 355 of overflow, at the east edge where the ``s2m_*`` and
``m2s_*`` pins meet (x 186 to 189 um, y 117 um) and at the east staging macro's
lower pin corner (x 155.6 um, y 111.7 um). The wire is 20% over placement 7's
(1,239,629 um). The slack before repair came from 302 nets over the slew limit; the
slew repair (1,027 s) inserted 636 buffers, and the setup repair then started from
-215.9 ps (661 endpoints, worst ``s2m_drs_ready``). The run was stopped there, since
run r9 (this placement's database again, with the hold repair in the tree stage)
supersedes it.

What it decided: the mouth blockage that reaches the core's top edge costs placed wire
(+7%), and together with the longer scan wiring the routing overflows again; the
blockage's depth was halved for channels with two mouths (0246df6), tried in
placement 9 (run r10).
