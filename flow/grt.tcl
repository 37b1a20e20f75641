# Global routing of steatite_ll, run through ORFS's "run" target: the stock
# step with overflow allowed, and with setup repair only. The stock step
# repairs hold here too (which spent most of its time on hold buffers before
# the tree is revised) and routes again after its power recovery without
# -allow_congestion, which stops the flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
puts "Before repair at global routing:"
report_worst_slack -max
report_tns

# Slew, load and long wires with the routed lengths (placement 6 had an
# input buffer driving 59 fF to its port register, a 383 ps slew), then
# setup. Each is followed by legalization and incremental routing of the
# nets that moved.
repair_design_helper
global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
puts "After repair at global routing:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
