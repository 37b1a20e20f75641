# The fix stage's marker rounds (flow/eco_route.tcl) on a fix stage database
# that an earlier version of the stage left with markers: run r17's, whose
# router stopped at 515 markers before the stage had those rounds.
#   make ... RUN_SCRIPT=scripts/study/fix_reroute.tcl RUN_LOG_NAME_STEM=5_5_fix_reroute run
# reads 5_5_fix.odb and its router report 5_5_fix_drc.rpt and writes both again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_fix.odb 5_5_fix.sdc
source $::env(PROJECT_DIR)/flow/eco_route.tcl
set left [eco_reroute $::env(REPORTS_DIR)/5_5_fix_drc.rpt 2]
if {$left > 0} {
    utl::warn FLW 964 "fix_reroute: the router leaves $left markers"
}
global_connect
if {![design_is_routed]} {
    utl::error FLW 955 "The reroute left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_fix.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_fix.sdc
