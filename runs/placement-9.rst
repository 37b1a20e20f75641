Placement 9 (run r10): half-depth mouth blockage, chains in leaf order, hold repair
===================================================================================

RTL 55debad, synthesis of placement 8 (same hash), flow of commit 0246df6: the staging
channel's upper mouth blockage is half the channel's width deep (33.5 um, to y 238 um,
where placement 8's reached the core's top edge), with the chain restitch and the
hold repair of ``runs/run-r9.rst`` in the tree stage. Work folder
``/var/cache/steatite/build-r10``, not kept. Global placement and its repair on the
pinned 4 threads, beside the complete sign-off run of r5. Not detail-routed.

.. code-block:: text

   Placement, before setup repair:   worst slack max -125.86   tns max -18195.40
   Placement, after setup repair:    worst slack max -3.80     tns max -9.73
   Tree: links within one leaf net 3449 before and 24385 after, 84 unloaded buffers removed
   Tree, before repair:              worst slack max -178.07   worst slack min -104.95
   [INFO RSZ-0046] Found 4930 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7915 hold buffers.
   Tree, after repair:               worst slack max -32.18    worst slack min 9.42    tns max -127.46
   Global routing, before repair:    worst slack max -385.87   tns max -25901.73
   Global routing, after repair:     worst slack max -161.37   worst slack min -82.93  tns max -1017.41

   [INFO GRT-0018] Total wirelength: 1492138 um
   Total          6049772       2185023           36.12%            15 / 13 / 278

   m2s_req_hdr[27] (output)                                     927.35 1088.73 -161.37 (VIOLATED)
   u_rx/u_frontend/r1_flit[469]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1412.58 1500.17  -87.59 (VIOLATED)
   u_rx/u_frontend/r1_flit[425]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1412.45 1465.14  -52.68 (VIOLATED)

Global placement took 26.4 minutes here (14.6 for placement 8, with less beside it).
The floorplan check (``scripts/floorplan_check.tcl``) passes on this placement: 9 of 9
channel mouths open, 40 chains over 26,774 scan flops, the longest 686.

.. image:: placement-9.png

.. image:: placement-9-rudy.png

What it showed:

* The placed slack is the best so far (-3.8 ps after the placement stage's repair),
  and after the tree and both repairs -32.2 ps with hold met in the flow's view.
* The halved blockage gave back only part of the placed wire: 858,649 um after the
  placement stage (placement 8: 864,739; placement 7: 805,094). So the blockage is not
  the main cause of the growth since placement 7.
* Global routing still overflows (278, against 200 for run r9 and 0 for placement 7),
  at the same places: the east edge at x 180 to 190 um, y 110 to 120 um (44 of 107
  congested gcells), where the ``m2s_*`` pins begin beside the east staging macro's
  lower corner, and the west edge at y 210 to 240 um (40), among the ``rx_flit_*``
  pins. Placement 8's global routing, without the hold repair, overflowed at the east
  spot too (355). The worst paths after repair run from the ``rx_flit_*`` inputs and to
  the east outputs.
* Where the hold buffers stand (study script ``scripts/study/hold_buffers.tcl`` on the
  global-routing database): 16,544 instances are named ``hold*``, all ``BUFx2`` (16,618
  in the tree stage's database), against the 7,915 that the repair's message
  (RSZ-0032) counts. By the load past each buffer's chain: 9,400 flop
  data inputs, 3,059 scan inputs, 2,448 macro inputs, and 1,637 data inputs of
  registers named as port or first-stage registers (a guess by name). By 20 um square:
  2,722 in x 0 to 20 um, y 200 to 260 um, the ``rx_flit_*`` pin region where global
  routing overflows, and 1,356 plus 910 in the staging channel (x 100 to 120 um,
  y 120 to 160 um).

  .. code-block:: text

     HOLD_BUFFERS 16544
     BY_LOAD {D other} 9400 macro 2448 {D port-side} 1637 SI 3059
     BY_REGION_20UM {x100 y120} 1356 {x0 y220} 1135 {x0 y200} 965 {x100 y140} 910 {x0 y240} 622 ...
* The tree stage's wire grew by 107,000 um of placed wire across the restitch and the
  repairs (960,671 to 1,067,674 um).

Next: read the hold buffers' places and nets on this database (input ports against
scan and flop-to-flop), and mend the port registers' clock arrival (sign-off's port
skew, 115 ps on r5) instead of buffering their inputs; keep the clock pins' and pins'
escape columns free at the two pin-edge spots before routing again.
