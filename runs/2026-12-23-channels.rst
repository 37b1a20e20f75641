Macro channels and keep-outs at the first placements
====================================================

These runs set how wide the macro channels are and how the placer is kept out of
their mouths. Each ran ``make place`` on 8 threads and was judged after detailed
placement by the layout picture, the placer's routing-congestion estimate (RUDY) and
``scripts/floorplan_check.tcl``.

Keep-outs
---------

The first floorplan capped each channel at the placement density (60%) with a
partial placement blockage, and each channel mouth at half that. This was tried on a
development netlist with the real port list, the nine macros and full-width port
registers (69,600 cells), before the RTL was complete. The legalizer then failed on
the staging capture and input registers, which belong in the staging channel. We
read this as the legalizer taking the partial blockages as hard ones:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 855 instances:
   [INFO DPL-0035]  st_cap\[1\]\[134\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

We dropped the caps. The global placer's own target density already bounds the
channels, and the mouths now get soft blockages, which keep the global placer out
and still let the legalizer use the space. The rows stay cut around every macro by
the tap step's halo (1.08 um beside, 0.54 um above and below).

A fence around the clock-mux cells beside the rate pins was tried in the same way.
The fenced region never converged in the first global placement
(``GPL-0305 RePlAce diverged``, overflow stuck at 1.69), so the fence was removed.
The root cells are now only moved to LVT, and where they stand is left to the
placer.

Channel widths
--------------

With the complete RTL, ``flow/macros.tcl`` first sized each channel from the flops on
the macro pins, the logic fed only by them, and five hold buffers per macro input, at
the placement density. That gave 3.9 um between the replay pairs, which leaves 1.7 um
of rows after the halos, and the staging block moved east of the replay field
(``FLW-0912``). The RTL captures the staging read data behind a read mux, so the
capture and write-buffer registers were not counted at all.

For the second run the content also takes registers behind one gate, and a replay
channel must carry every net that leaves it with three quarters of its M3, M5 and
M7 tracks (about 48 tracks per um). A replay pair has about 750 such nets. The
staging channel is sized by content only, because its nets run east and west and
cross the macros on M6.

.. code-block:: text

   Macros: channel for u_replay\/ram\[0\].u_ram\/u_macro, u_replay\/ram\[1\].u_ram\/u_macro holds 448.0 um2 and 749 leaving nets, 15.552 um wide
   Macros: channel for u_replay\/ram\[4\].u_ram\/u_macro holds 153.0 um2 and 256 leaving nets, 5.616 um wide
   Macros: east port column holds 583.2 um2 in 1332 flops, 3.888 um wide
   Macros: channel for u_staging\/bank\[0\].half\[0\].u_ram\/u_macro, u_staging\/bank\[0\].half\[1\].u_ram\/u_macro, u_staging\/bank\[1\].half\[0\].u_ram\/u_macro, u_staging\/bank\[1\].half\[1\].u_ram\/u_macro holds 679.6 um2 and 3207 leaving nets, 12.528 um wide

.. list-table::
   :header-rows: 1

   * - figure
     - content only
     - content and leaving nets
   * - replay pair channels, um
     - 3.888
     - 15.552, 15.984
   * - single replay channel, um
     - 1.728
     - 5.616
   * - staging channel, um
     - 6.912
     - 12.528
   * - staging block west edge, replay field east end, um
     - 114.9, 95.3
     - 108.0, 122.9
   * - core, um
     - 190.080 x 263.520
     - 188.784 x 263.520
   * - cells after synthesis
     - 76,128
     - 74,477
   * - RUDY tiles over capacity
     - 6.14%
     - 4.58%
   * - RUDY, mean of the worst 0.5% of tiles
     - 1.503
     - 1.419
   * - RUDY, total overflow
     - 1124
     - 690
   * - wall time, synthesis to detailed placement
     - 24 min
     - 27 min
   * - peak memory (global placement)
     - 2.20 GB
     - 2.11 GB

The RTL changed between the two runs (the second netlist has 1,650 fewer cells), so
the congestion figures carry that change too, and their timing is not compared here.
With the wider channels the capture and correction logic sits inside the replay
channels, and the hot spots at the replay channel mouths are much weaker. The hottest places
left are the two pin edges of the staging channel, which run on south of the block
towards the S2M registers.

The placement with the wider channels, then the congestion estimate before and after:

.. image:: 2026-12-23-channels-placement.png

.. image:: 2026-12-23-channels-rudy-before.png

.. image:: 2026-12-23-channels-rudy-after.png

The floorplan check passed on both databases. Note that the core is sized from the
synthesized netlist at 53.00%, while the scan swap that follows adds about 2,100 um2
(26,774 flops to SDFH), so ORFS reports 57% for the floorplan and 58% after placement.

Not checked here: global and detailed routing, which alone can say whether the
staging channel is wide enough, the clock tree, hold, and the drop on the grid
(see the run record on the grid).
