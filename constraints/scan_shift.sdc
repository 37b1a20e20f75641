# Steatite-LL, scan shift: every scanned flop on clk_scan

create_clock -name clk_ra -period 888.9 [get_ports clk_ra]
create_clock -name clk_rb -period 1777.8 [get_ports clk_rb]
create_clock -name clk_fab -period 1250 [get_ports clk_fab]
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# Shift: both test muxes pass clk_scan, and every scan flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# check_setup builds its clock network without the case analysis, and would
# count the rate clocks and clk_fab at every scanned flop. Their test-mux arcs
# carry nothing in shift, so they are cut for it.
set_disable_timing -from A1 -to Y [get_cells {u_clock_mux/u_test_mux_ll u_clock_mux/u_test_mux_fab}]

# Both sides of the block shift on clk_scan. The rate clocks still run the
# clock mux and its synchronizers, which stay off the chains, and clk_fab
# reaches no register. The shared part is read from the project's root.
set link_clock clk_scan
set fabric_clock clk_scan
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
source $project/constraints/common.tcl
