Steatite-LL runs
================

Each row is a run of the flow on the full RTL, read at SS in ``rate_a`` with
placement parasitics, with ideal clocks up to placement and propagated clocks after
the tree. Hold, overflow and DRC are not read before the clock tree and routing. The
records beside this file give the paths and the pictures.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS, ps
     - TNS, ns
     - hold
     - overflow
     - DRC
     - cell area, um2
     - record
   * - placement 1
     - RTL with the gated registers and heads, CRC from the pins
     - detailed placement
     - -183
     - -12.5
     - not read
     - not read
     - not read
     - not read
     - placement-2.rst
   * - placement 2
     - c43fbea
     - detailed placement
     - -101
     - -4.3
     - not read
     - not read
     - not read
     - 15,426 (77,995 cells) and 13,247 of macros
     - placement-2.rst
   * - placement 3
     - a070555 (reverted)
     - detailed placement
     - -135
     - -5.8
     - not read
     - not read
     - not read
     - 15,407 (78,395 cells) and 13,247 of macros
     - placement-3.rst

   * - placement 4
     - a2a0669
     - detailed placement (after a legalization failure), then a clock tree study
     - -180
     - -87.9
     - not read
     - not read
     - not read
     - 79,840 cells at legalization
     - placement-4.rst
   * - placement 5
     - 55debad
     - clock tree with setup repair, global routing, detailed routing not finished
     - -83 placed, -41.6 after the tree and repair, -134 at global routing
     - -4.3 placed, -0.57 after repair, -7.2 at global routing
     - -101.6 ps after the tree, not repaired
     - 756 after global routing
     - 39,475 markers after the first detailed round, 185 after the eighth, not finished
     - 79,849 cells placed, 85,042 after the tree
     - placement-5.rst, routing-5.rst
   * - placement 6
     - 55debad (flow b0d1dc8)
     - global routing
     - -77 placed, -0.5 after placement repair, -46 after the tree and repair, -180 at global routing
     - -5.6 placed, -0.0006 after repair, -1.26 after the tree, -19.7 at global routing
     - not repaired
     - 788 after global routing
     - not routed
     - 79,556 cells placed
     - placement-6.rst
   * - placement 7
     - 55debad (flow 903df29)
     - global routing; detailed routing started at the end of the session
     - -120 placed, -0.3 after placement repair, -40.8 after the tree and repair, -38.5 after repair at global routing
     - -7.0 placed, -0.0003 after repair, -0.70 after the tree, -0.055 at global routing
     - not repaired
     - 0 after global routing
     - not reached
     - 79,074 cells placed
     - placement-7.rst

The floorplan and power grid studies on a development netlist are in
``2026-12-23-channels.rst`` and ``2026-12-23-grid-drop.rst``, the clock tree
study in ``2026-12-23-clock-tree.rst``, and the first runs of the clock scripts in
``2026-12-24-clock-checks.rst``.
