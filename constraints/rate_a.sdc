# Steatite-LL, rate A: clk_ll from clk_ra

create_clock -name clk_ra -period 888.9 [get_ports clk_ra]
create_clock -name clk_rb -period 1777.8 [get_ports clk_rb]
create_clock -name clk_fab -period 1250 [get_ports clk_fab]

# clk_ll starts at the test mux after the rate mux, the root of the link-layer tree.
create_generated_clock -name clk_ll -source [get_ports clk_ra] -divide_by 1 [get_pins u_clock_mux/u_test_mux_ll/Y]

# Functional mode, no shift
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The rate-B branch stays closed while rate A runs, so its gate enable is held
# low. The open branch's enable is left free, since OpenSTA passes no rising
# edge through an ICG whose enable is held at 1.
set_case_analysis 0 [get_pins u_clock_mux/u_gate_b/u_cell/ENA]

# Shared part, read from the project's root
set link_clock clk_ll
set fabric_clock clk_fab
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
source $project/constraints/common.tcl
