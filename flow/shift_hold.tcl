# Hold repair of steatite_ll in scan_shift, after the tree stage
#
# The tree stage repairs hold under the flow SDC, which holds test_mode at 0.
# In scan_shift both trees run on clk_scan, so the crossings between them, the
# register handshake's synchronizer and the port registers are timed for hold
# there too (run r11 at FF: 374 inputs, worst -74 ps at the handshake's
# synchronizer). This session reads the scan_shift SDC alone and repairs hold
# with it; the global-routing step reads the flow SDC again and repairs setup.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/scan_shift.sdc
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, and
# test_mode, held at 1 here, drives every gate's SE: each register behind a
# gate would go unclocked and get no shift hold repair, while sign-off times
# it (run r17: sign-off's one scan_shift hold miss was on such a register).
# The gates' SE pins are held at 0 instead, which leaves their enables free,
# so that the clock passes as it does in shift (as in the fix stage's plans).
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
if {[llength $gate_pins] == 0} {
    puts "Error: shift_hold: no clock gate's SE pin found"
    exit 1
}
set_case_analysis 0 $gate_pins
puts "shift_hold: [llength $gate_pins] clock gates' SE pins held at 0"
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "scan_shift before its hold repair:"
report_worst_slack -min
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
puts "scan_shift after its hold repair:"
report_worst_slack -min
puts "shift_hold: [llength [get_cells -quiet hold*]] hold buffers in the database"

write_db $::env(RESULTS_DIR)/4_cts.odb
