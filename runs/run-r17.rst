Run r17: staging banks one grid step apart (to detailed routing)
================================================================

Commit 767c64d (flow/macros.tcl: bank 1 of the staging block 2.16 um, one
vertical grid step, above bank 0), RTL 55debad. ``make grt`` in the project
folder, whose synthesis stage (run r16's, hash unchanged) was kept; every stage
from the floorplan on ran from scratch. Then ``make route`` (12 threads), once
the sign-off run of r15c had ended, since the router (43 GB) fits beside
nothing heavy. Then ``make swap`` (3 min). The fix and final stages had no
time left before landing.

Congestion map after global routing: ``run-r17-grt-rudy.png``.

Figures
-------

- Floorplan: the upper staging macros at y = 160.176 um (r15: 158.016, abutted;
  r16: 158.556, off the M4 tracks). The floorplan check passes on placement 15
  (``make -o .../placed.odb fpcheck``, 0 failed).
- Placement repair (ideal clocks): -145.1 ps before and -0.6 ps after (the repair table's ``final`` row reads -0.3).
- Tree stage: 7,879 hold buffers; ``scan_shift`` hold: 179 (r15: 7,151 and 598).
- Global routing: overflow 0 on every layer; setup repair ``final`` row at
  +4.2 ps with the 25 ps margin read (r15: -28.7, r16: -3.1), 68 buffers and
  935 cells resized; hold repair 1,281 buffers, +10.0 ps (the flow's margin).
- Stage times beside run r15c's ECO router and sign-off: floorplan 3.5 min,
  placement 24 min (4 threads), tree stage 17 min, global routing 30 min.

- Detailed routing: 55 min (23:08 to 00:04; the router alone 54.9 min, 43.4 GB
  peak). Its rounds went 40,915, 6,418, 5,024, 480, 47, 6, 6 and 0 markers, and
  it stopped there: ``5_route_drc.rpt`` is empty. The two M4 markers at the upper
  staging macros' ``rdata[0]`` that r13, r15 and r15c kept are gone, with no new
  one (r15: 2 markers after 20 rounds, 66.9 min).

- Flavour-swap stage, in the flow's view (flow SDC, both corners in one
  session, the routed database's extraction)::

    eco_swap: before slow setup -7.9 ps (TNS -37.2 ps), hold 1.3 ps
    eco_swap: before fast setup 102.7 ps (TNS 0.0 ps), hold -1.4 ps
    eco_swap: setup round 1: 36 cells swapped, 0 taken back
    eco_swap: after slow setup 0.6 ps (TNS 0.0 ps), hold 1.3 ps
    eco_swap: after fast setup 102.7 ps (TNS 0.0 ps), hold -1.4 ps

  (r15 after the swap: -19.0 ps.) Sign-off reads each mode and corner in a
  session of its own, and the fix stage plans that way too.

Next
----

``make signoff SIGNOFF_FLAGS=--record`` in the project folder takes it on from
the swapped database (fix and final stages, then the sign-off and the project's
scripts). The routing check of sign-off has not read this database yet.
