Run r16: staging banks 0.54 um apart (stopped in detailed routing)
===================================================================

Commit 200c4b2 (flow/macros.tcl: bank 1 of the staging block two placement
rows, 0.54 um, above bank 0), RTL 55debad. ``make grt`` from a folder that held
only run r15's synthesis (the synthesis stage's hash was unchanged, so it was
kept), then ``make signoff SIGNOFF_FLAGS=--record`` on this machine.

Why
---

Runs r13 and r15 ended detailed routing with two M4 spacing markers, one at
each upper staging macro's ``rdata[0]`` (its lowest west-edge pin) against the
obstruction of the macro below, which abutted it. The routing check fails on
them (run-r15.rst). A gap between the banks gives the pin's access room.

What was run and read
---------------------

- Floorplan: the upper macros at y = 158.556 um (r15: 158.016); the floorplan
  check (``make -o .../placed.odb fpcheck``) passed on placement 14, 0 failed.
- Global routing (8 threads, from the tree stage's database): overflow 0 on
  every layer; setup repair ended at -3.1 ps (repair table's ``final`` row,
  setup margin 25 ps; r15: -28.7), 37 buffers inserted and 989 cells resized;
  hold repair inserted 1,115 buffers and ended at +10.0 ps (the flow's margin).
- Detailed routing (12 threads) stopped in its first round, 2 min 20 s in, on
  four nets at the upper west staging macro's east edge (x 87.8 to 91.8 um,
  y 159.6 to 187.5 um)::

    [ERROR DRT-0255] Maze Route cannot find path of net u_staging\/bank\[1\].half\[0\].u_ram\/rdata\[88\] in worker of routeBox ( 87780 159600 ) ( 91770 163590 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_staging\/bank\[1\].half\[0\].u_ram\/rdata\[253\] in worker of routeBox ( 87780 167580 ) ( 91770 171570 ).
    [ERROR DRT-0255] Maze Route cannot find path of net u_staging\/bank\[1\].half\[0\].u_ram\/wdata\[17\] in worker of routeBox ( 87780 175560 ) ( 91770 179550 ).
    [ERROR DRT-0255] Maze Route cannot find path of net net14153 in worker of routeBox ( 87780 183540 ) ( 91770 187530 ).

Cause
-----

The macros' pins are on M4, whose tracks run every 0.048 um. 0.54 um is 11.25
tracks, so the upper macros' pins moved off the tracks that the lower macros'
and the core's cells use; the floorplan's own vertical grid step (2.16 um,
eight rows and 45 M4 tracks) exists for this, and the gap did not use it. The
abutted placement of r15 kept the upper macros on the tracks (their height,
46.8 um, is 975 tracks).

Fix
---

767c64d: the gap is one vertical grid step, 2.16 um. Run r17 takes it from the
floorplan (runs/README.rst).
