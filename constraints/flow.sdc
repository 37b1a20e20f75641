# Steatite-LL flow constraints: rate A, with the test inputs free

create_clock -name clk_ra -period 888.9 [get_ports clk_ra]
create_clock -name clk_rb -period 1777.8 [get_ports clk_rb]
create_clock -name clk_fab -period 1250 [get_ports clk_fab]

# One generated clock at the root of the link-layer tree. A second one on the
# same pin stops the tree builder (CTS-0114), so rate B is left to sign-off.
create_generated_clock -name clk_ll -source [get_ports clk_ra] -divide_by 1 [get_pins u_clock_mux/u_test_mux_ll/Y]

# The rate-B branch stays closed while rate A runs. scan_en is left free, so that
# the shift paths between scan flops get hold repair too.
set_case_analysis 0 [get_pins u_clock_mux/u_gate_b/u_cell/ENA]

# test_mode is held at 0 here. Left free, its reset bypass in each reset
# synchronizer reaches the port valids and readies as a false 500 ps path that
# repair then chases; scan_shift times it in its own mode.
set_case_analysis 0 [get_ports test_mode]

# ORFS reads a copy of this file from its own folder, so the shared part is
# found from the project's root.
set link_clock clk_ll
set fabric_clock clk_fab
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
source $project/constraints/common.tcl

# scan_en changes only with the clocks stopped.
set static_inputs [get_ports scan_en]
set_max_delay -ignore_clock_latency -from $static_inputs $crossing_bound
set_false_path -hold -from $static_inputs
