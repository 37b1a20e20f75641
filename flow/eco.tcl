# ECO on the routed steatite_ll: repair against extracted parasitics, then
# routing of the nets that the repair touched. Run through ORFS's "run" target,
# which gives the stage variables and both corners' libraries (CORNERS = slow
# fast). ECO_MODE=flow repairs setup and hold under the flow SDC on the routed
# database; ECO_MODE=scan_shift then repairs hold with that mode's SDC alone,
# since the flow SDC holds test_mode at 0 and never times the shift paths.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
if {$mode eq "flow"} {
    load_design 5_route.odb 5_route.sdc
    set output 5_4_eco
} else {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(RESULTS_DIR)/5_4_eco.odb
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_DIR)/constraints/scan_shift.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    set output 5_5_eco_shift
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction. ASAP7 has one set of extraction rules; the SPEF is read into
# each corner by name, since one read_spef without -corner leaves the fast
# corner's hold a few ps off the sign-off figure.
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/${::output}_$name.spef
    write_spef $spef
    foreach scene_name [sta::scenes] {
        read_spef -corner $scene_name $spef
    }
}

proc eco_report {label} {
    puts "eco: $::mode $label"
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        puts [format "eco: %s %s setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" $label $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    }
}

eco_extract before
eco_report before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Each signal net's pins and places, to find what the repair changed
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

remove_fillers
set before [net_shapes]
set cells_before [llength [$block getInsts]]

# Setup first, by sizing and flavour swaps only, then hold with the kit's
# delay cells allowed, as in the tree stage (flow/cts_post.tcl). Buffering
# and cloning rebuild nets along global routes, which a routed database read
# from disk does not give complete (RSZ-0074 on run r13, after a fresh global
# route too).
global_route -start_incremental
if {$mode eq "flow"} {
    repair_timing_helper -setup -skip_buffering -skip_gate_cloning
}
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement -max_displacement {2000 400}
check_placement -verbose
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

set after [net_shapes]
set touched 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco: $touched nets to route again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract after
eco_report after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/$output.odb
if {$mode eq "flow"} {
    orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
}
