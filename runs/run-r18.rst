Run r18: the clk_ll tree's last two levels reshaped
===================================================

Commit d1a7097 (flow/clock_reshape.tcl, called from flow/cts_post.tcl), RTL
55debad. Run r17's synthesis, floorplan and placement (placement 15) were kept:
a copy of r17's build folder at /var/cache/steatite/build-r18, in a worktree
at /var/cache/steatite/r18wt, with ``make -o .../placed.odb grt`` (the
worktree's source paths differ, so the synthesis hash differs there and the
placed database is named old on purpose). The tree stage ran beside r17's
marker rounds (router, 45.9 GB), and was stopped after it, before global
routing, so that the router had the memory; ``make -o .../placed.odb grt``
then went on from the tree stage's database (8 threads, beside r17's sign-off).

Why
---

On r17's swapped database the clock scripts read 357.9 ps of ``clk_ll``
insertion at SS (``rate_a``; 357.0 in ``rate_b``) against 350, 580 sinks over
350. The late sinks sat under six leaf buffers: four under
``clkbuf_4_8__f`` (85 to 101 um from it) and two under ``clkbuf_4_1__f`` (75 and
92 um). The tree builder had put those two level-4 buffers on the staging
macros' upper edge and on the replay macros' upper edge, 57 and 58 um from the
centre of their leaves, and the wire to the far leaves took 37 ps with a
125 ps transition at the leaf's input (r17 routed, ``clkbuf_leaf_23``: 41 ps
in the leaf against about 34 elsewhere). The other 14 level-4 buffers stand
within 12 um of their leaves' centre.

The change
----------

After the builder and before any repair, each round takes the leaf buffer
whose latest sink is latest (late arrival at SS with placement parasitics,
the clock wires at M5's resistance) and tries it on each of the three other
level-4 buffers nearest it, and its own level-4 buffer moved to its leaves'
centre (legalized with every other cell locked); the best try stays if it
makes the latest sink at least 0.5 ps earlier. No cell is added.

On r18 (the same tree as r17, 4_1_cts.log)::

    clock_reshape: 202 leaf buffers under 16 level-4 buffers, latest sink 414.7 ps under clkbuf_leaf_25_clk_ll_root_clk
    clock_reshape: clkbuf_4_8__f_clk_ll_root_clk moved to 30186 181980
    clock_reshape: latest sink 414.7 -> 407.4 ps
    clock_reshape: clkbuf_leaf_21_clk_ll_root_clk from clkbuf_4_9__f_clk_ll_root_clk to clkbuf_4_2__f_clk_ll_root_clk
    clock_reshape: clkbuf_leaf_18_clk_ll_root_clk from clkbuf_4_9__f_clk_ll_root_clk to clkbuf_4_2__f_clk_ll_root_clk
    clock_reshape: clkbuf_leaf_25_clk_ll_root_clk from clkbuf_4_8__f_clk_ll_root_clk to clkbuf_4_2__f_clk_ll_root_clk
    clock_reshape: clkbuf_leaf_66_clk_ll_root_clk from clkbuf_4_9__f_clk_ll_root_clk to clkbuf_4_12__f_clk_ll_root_clk
    clock_reshape: clkbuf_leaf_179_clk_ll_root_clk from clkbuf_4_1__f_clk_ll_root_clk to clkbuf_4_4__f_clk_ll_root_clk
    clock_reshape: round 7, no try makes clkbuf_leaf_23_clk_ll_root_clk earlier; stop
    clock_reshape: latest sink 414.7 ps before, 396.8 after (under clkbuf_leaf_23_clk_ll_root_clk)

That is 17.9 ps off the latest sink in this view (late arrival with the
derates; the clock scripts read the nominal arrival). The routed figure needs
r18's routing and extraction; it is not known yet.

Figures
-------

- Tree stage (27.5 min beside the r17 router; r17: 14.9 min; the reshape
  takes 401 s of it): setup before repair -183.4 ps (r17 -170.0), hold -53.1
  (r17 -49.6); after the repairs setup -1.85 ps (r17 -0.64), 6,927 hold
  buffers (r17 7,879); ``scan_shift`` hold: 138 more (r17 179).
- Global routing (33 min, 8 threads): overflow 0 on every layer; -64.0 ps
  before its repairs (r17 -67.9); setup repair ``final`` row +0.2 ps with the
  25 ps margin read (r17 +4.2); hold repair 793 buffers (r17 1,281), hold
  +9.1 ps after. The report after the repairs reads setup -117.4 ps (TNS
  -250.8 ps; r17 +2.3), all on receive input ports to ``u_rx/u_frontend/r1_flit``
  (-117.4 at bit 367, then -38.8, -27.9, -26.7, -16.1): each of these paths
  carries six hold buffers and the input buffer, and with placement
  parasitics the worst of them reads +40.0 ps, so global routing's parasitics
  put a long route on it. The router's result decides; r17 gained 20 ps or
  more from global to detailed routing.

Routing, swap, fix and final stages
-----------------------------------

The worktree went on with ``make -o .../placed.odb final`` (commit c5f5ced,
whose fix stage has the hold_si plan lines, hold planned at SS in
``scan_shift`` and the clock gates held open in the plans' ``scan_shift``
views), from 08:59 to 11:31 with nothing else heavy beside it.

- Detailed routing (12 threads, 53.2 min, 43.7 GB peak): 40,701 markers after
  the first round, 0 after the 9th.
- Swap stage: -143.3 ps at SS before (TNS -564.0), +0.2 ps after, with 122
  cells swapped (121 for setup, 1 for hold); the fast corner's hold went from
  -2.0 to +1.3 ps. The -117.4 ps of global routing on the receive inputs did
  not come back after detailed routing.
- Fix stage: 5 registers clocked one stage earlier, 13 new drivers, 33 delay
  cells (46 cells, 102 nets). Its router stopped once on an untouched pin
  (DRT-1231, ``u_rx/u_rwd_queue/entry[1].data[420]`` SE) and then ended at 187
  markers. Both marker rounds routed the 119 signal nets named by them again
  and ended at the same 187 markers (113 shorts, 39 end-of-line keep-outs, 19
  metal spacing, 11 cut spacing, 5 end-of-line spacing)::

      eco_reroute: 187 markers on 121 nets in 5_5_fix_drc.rpt
      eco_reroute: round 2, 119 nets routed again
      eco_reroute: 187 markers on 121 nets in 5_5_fix_drc.rpt
      [WARNING FLW-0964] eco_fix: the router leaves 187 markers

  The marked nets include three leaf clock nets that took an early-clocked
  register (``clknet_leaf_6``, ``clknet_leaf_125``, ``clknet_leaf_137``) and
  long signal nets with a short at every crossing along one track
  (``net1314`` on M4 at y 257.5 um, a new driver's net on M6 at y 98.9 um).
  Each round reuses the nets' old guides, so the router meets the same
  crossings again.

Insertion
---------

The project's clock scripts on r18's final database with its extraction::

    corner mode    pin     input  sinks     min    mean     max  late max    root          macros  latest sink
    SS     rate_a  clk_ra    5.0  26756   288.7   327.6   363.8     393.4    56.2  314.1 to 335.1  u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK (flop)
    SS     rate_b  clk_rb    5.1  26756   287.8   326.7   363.0     392.7    55.3  313.2 to 334.2  u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK (flop)
    TT     rate_a  clk_ra    3.8  26756   232.4   263.4   298.1     321.9    42.4  253.0 to 270.3  u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK (flop)
    FF     rate_a  clk_ra    3.1  26756   203.0   230.3   264.0     285.0    34.7  221.3 to 237.0  u_rx/u_decoder/r3_body[300]$_DFF_P_/CLK (flop)

.. list-table::
   :header-rows: 1

   * - final database
     - insertion SS (ps)
     - latest sink
     - ``clk_ll`` skew SS (ps)
   * - r17 (second hold pass)
     - 358.5
     - ``u_rx/u_req_queue/entry[9].data[25]``
     - 68.2
   * - r18 (tree reshaped)
     - 363.8
     - ``u_rx/u_decoder/r3_body[300]``
     - 75.1

The reshape took the old latest sinks earlier, as planned, but the routed
block's latest sink is now in the receive decoder, 5.3 ps later than r17's,
and the skew grew by 6.9 ps. The reshape judged the tree with placement
parasitics and one latest sink at a time, before the tree stage's repairs,
global routing and the fix stage, which all move the leaves' loads; its 17.9 ps
in that view did not carry to the routed block. That path has not been broken
down stage by stage. So the reshape is the third attempt at the insertion
limit that missed it (after the new clock network of r13 to r15 and the leaf
twins of r15c), and r17's 358.5 ps stays the best figure of a signed-off
database.

Markers of the fix stage
------------------------

Two of the stuck nets, read from the fix database:

- ``net1314`` runs from the input buffer ``input1315`` at (105.6, 264.3) um, under
  the north pins, to the delay cell ``eco_fix_hold_2`` that the stage put at its
  endpoint at (14.4, 204.1). The incremental global route gave the new net a
  corridor one gcell wide, on M4 at y 257.1 to 257.6 um for 75 um, through
  the crowded region under the north pins, and the router shorts it at every
  crossing there.
- ``eco_fix_drive_3_net30132`` runs from the new driver of ``s2m_drs_hdr[1]``,
  placed beside its east pin at (187.5, 96.9), to the input buffer at (49.7,
  105.8): one gcell wide on M6 at y 98.6 to 99.2 um for 93 um.

So the stage's new cells split long nets, and global routing with congestion
allowed puts the new long halves in corridors that the router cannot use. The
marker rounds reuse those guides.

``scripts/study/fix_reguide.tcl`` gave the 119 marked signal nets new guides
(one pin disconnected and connected again inside an incremental global
route) before the router, on a copy of the fix database (12 threads, 37 min). The router ended at 385 markers (193
shorts, 140 end-of-line keep-outs), worse than the 187 it started from, so the
new guides alone do not cure it. Not tried: keeping the long net's wire and
routing only the stub to a new cell, or putting an input's delay cell beside
its input buffer.

Not run: the sign-off, since the router's markers alone fail the routing
check, and the insertion is worse than r17's.

.. image:: run-r18-routed.png
   :alt: run r18's final database
