# Setup repair of steatite_ll after detailed placement, run through ORFS's
# "run" target. The stock placement stage sizes only for slew and load
# (repair_design), so the east output stage's fan-out from each m2s_*_ready
# to its read select copies stayed at the cells that synthesis chose
# (placement 5: -83 ps). Hold waits for the clock tree, since the clocks are
# ideal here. The repaired database takes the place of 3_place.odb, which the
# clock tree step reads.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement
puts "Before setup repair:"
report_worst_slack -max
report_tns

repair_timing_helper -setup

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
utl::info FLW 13 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
puts "After setup repair and legalization:"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/3_place.sdc
