Run r18: the clk_ll tree's last two levels reshaped (to global routing)
======================================================================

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

Not run: detailed routing, the swap and fix stages, the final stage and the
sign-off. Next: ``make route`` (12 threads, 43 GB: nothing heavy beside it),
then ``make signoff SIGNOFF_FLAGS=--record``, in a folder whose build/ holds
this run.
