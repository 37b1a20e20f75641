Static drop on the power grid, first estimate
=============================================

The grid of ``flow/pdn.tcl`` has M1 and M2 rails, M5 straps (0.12 um at 5.4 um) and
M6 straps (0.288 um at 5.4 um) over the core, M5 straps at 2.7 um over each macro,
and M7 straps (0.544 um at 10.8 um) that are the block's supply pins. We wanted to
show that it stays within 2.4% at the typical corner, and could not.

The drop was estimated with OpenROAD's ``analyze_power_grid`` on the placed databases,
fed at every M7 node (``-source_type FULL``), with the TT libraries. Each replay macro
was given 6 mW and each staging macro 5 mW. For the cells we had no workload yet.
``report_power`` at TT with 20% input activity gave 121 mW sequential, 28 mW clock and
57 mW internal combinational power on the development netlist, but an infinite
switching figure, so we spread 250 mW over the cells by area instead.

.. code-block:: text

   ########## IR report #################
   Net              : VDD
   Total power      : 2.86e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase voltage: 5.64e-01 V
   Average IR drop  : 8.91e-03 V
   Worstcase IR drop: 1.36e-01 V
   Percentage drop  : 19.48 %

.. list-table:: VDD drop at TT, 250 mW of cells and 50 mW of macros
   :header-rows: 1

   * - database and grid
     - worst
     - 1% of nodes worse than
     - median
     - nodes over 2.4%
   * - full RTL, grid as committed
     - 19.5%
     - 14.1%
     - 1.23%
     - 6.8%
   * - full RTL, core M5 straps at 2.7 um
     - 14.9%
     - 11.2%
     - 0.82%
     - 7.7%

The tool totals 286 mW rather than 300 mW, so part of the macro power may not have
reached it. On the development netlist, M5 straps of 0.312 um with M7 at 5.4 um moved the worst
node only from 16.2% to 14.7%. Setting the macros to zero left the worst node where it
was, so the macros do not cause it. The worst nodes are cell supply pins on M1 in
crowded parts of the core. A hand estimate for such a spot, at 90% local utilization
with single-cut V2 to V4 stacks every 5.4 um and the setRC resistances, gives about
1.6%, ten times less than the tool. We have not found the cause of the difference.

The grid is left as it is. Widening or doubling the straps buys little in this
analysis, and the sign-off drop check on the routed block, with the workload's power,
is the figure that counts. Until then the 2.4% design target is open.

Not checked here: the V6 via spacing that the 80 nm cut pitch is meant to fix (no
GDS has been written yet), the VSS net in detail (its worst node is within a point of
VDD's), and current density.
