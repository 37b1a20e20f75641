# Markers that the fix stage's marker rounds left: run r18's router kept the
# same 187 markers through both rounds, on nets whose wires were destroyed and
# routed again inside their old guides. Here each marked net gets new guides
# first (one of its pins disconnected and connected again inside an incremental
# global route, which marks the net changed), then loses its wires, and the
# router runs on it.
#   make ... RUN_SCRIPT=scripts/study/fix_reguide.tcl RUN_LOG_NAME_STEM=5_5_fix_reguide run
# reads 5_5_fix.odb and its router report 5_5_fix_drc.rpt and writes both again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_fix.odb 5_5_fix.sdc
source $::env(PROJECT_DIR)/flow/eco_route.tcl
set report $::env(REPORTS_DIR)/5_5_fix_drc.rpt

lassign [eco_reroute_read $report] markers names
puts "fix_reguide: $markers markers on [llength $names] nets"
global_route -start_incremental
set count 0
foreach net [eco_signal_nets $names] {
    set iterms [$net getITerms]
    if {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr count
}
global_route -end_incremental -allow_congestion
puts "fix_reguide: $count nets with new guides"

eco_route $report
set left [lindex [eco_reroute_read $report] 0]
puts "fix_reguide: $left markers left"
global_connect
if {![design_is_routed]} {
    utl::error FLW 955 "The reroute left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_fix.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_fix.sdc
