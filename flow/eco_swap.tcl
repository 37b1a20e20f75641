# ECO by flavour swaps on the routed steatite_ll, ahead of the final stage
#
# The ECO stage that buffers and sizes (flow/eco.tcl) stops in the resizer on a
# routed database read from disk (RSZ-0074 on run r13). The kit's three
# flavours of a cell share footprint and pin shapes, so a swap between them
# needs no placement or routing change. This stage reads the routed database
# and its extracted parasitics (flow/eco_extract.tcl), and
#   1. on every path that misses setup or comes within a margin of it, moves
#      the cells between startpoint and endpoint (the startpoint register
#      included) to SLVT, and takes back the
#      swaps on the path of any endpoint whose hold gets worse and fails;
#   2. on every path that misses hold, moves the combinational cells between
#      the registers one flavour slower (SLVT to LVT, LVT to RVT), and takes
#      back the swaps on the path of any endpoint whose setup gets worse and
#      fails.
# Clock network cells, macros and the endpoint registers are left alone; the
# swap is made in the database (dbInst swapMaster), so the extracted
# parasitics of the nets stay as read. Run
# through ORFS's "run" target (both corners' libraries, the flow SDC).
source $::env(SCRIPTS_DIR)/load.tcl
# SWAP_INPUT, SWAP_SPEF and SWAP_OUTPUT name other files: the fix stage's
# second swap, after its router has routed the block again (flow/flow.mk)
set input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "5_route"}]
set output [expr {[info exists ::env(SWAP_OUTPUT)] ? $::env(SWAP_OUTPUT) : "5_4_swap"}]
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]

# Extracted by flow/eco_extract.tcl in a session of its own, since extraction
# rewrites the wire encoding of the database that this session writes
set ::spef $::env(RESULTS_DIR)/[expr {[info exists ::env(SWAP_SPEF)] ? $::env(SWAP_SPEF) : "5_4_swap_before.spef"}]

# The parasitics of each corner, read again after every batch of swaps: a
# swap drops the parasitics of the nets on the cell's pins (in a trial on
# run r14's tree database the nets around a swapped cell timed as ideal wires
# afterwards, and hold got worse where a cell was made slower). The nets and
# their wires do not change, so the same file serves.
proc refresh_parasitics {} {
    foreach scene_name [sta::scenes] {
        read_spef -corner $scene_name $::spef
    }
}
refresh_parasitics

proc swap_report {label} {
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        puts [format "eco_swap: %s %s setup %.1f ps (TNS %.1f ps), hold %.1f ps" $label $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# The flavour of a master and the name of its twin in another flavour
proc flavour {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
        return [list $stem $vt]
    }
    return {}
}

# A swap in the database: the nets, their wires and the extracted parasitics
# stay, and the timer takes the new cell's arcs and pin loads
proc swap {inst master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 940 "eco_swap: no master $master_name"
    }
    $inst swapMaster $master
}

# A cell that drives a clock net (odb marks the tree's nets CLOCK)
proc on_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 1
            }
        }
    }
    return 0
}

# Instances on the data part of each path that fails, or is within margin ps
# of failing, in path order, as STA objects
proc path_cells {kind include_start {margin 0}} {
    set cells [dict create]
    set ends [find_timing_paths -path_delay $kind -group_path_count 2000 \
        -endpoint_path_count 1 -slack_max [expr {$margin * [sta::time_sta_ui 1e-12] - 0.0001}] -sort_by_slack]
    foreach path_end $ends {
        set pins [[$path_end path] pins]
        set end_cell [get_cells -of_objects [lindex $pins end]]
        set first 1
        foreach pin $pins {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || $cell eq $end_cell} {
                continue
            }
            if {$first && !$include_start} {
                set first 0
                continue
            }
            set first 0
            dict set cells $cell 1
        }
    }
    return [list [llength $ends] [dict keys $cells]]
}

swap_report before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

set ::swapped 0
set ::reverted 0

# Failing endpoints of one kind (max or min) over both corners: for each, its
# worst slack and the instances on that path
proc failing_paths {kind} {
    set result [dict create]
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count 20000 \
                          -endpoint_path_count 1 -slack_max -0.0001] {
        set pins [[$path_end path] pins]
        set end [get_full_name [lindex $pins end]]
        set slack [$path_end slack]
        if {[dict exists $result $end] && [lindex [dict get $result $end] 0] <= $slack} {
            continue
        }
        set cells {}
        foreach pin $pins {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} {
                lappend cells $cell
            }
        }
        dict set result $end [list $slack $cells]
    }
    return $result
}

# One round: swap the candidates together, then read the failing endpoints of
# the guarded kind again. Each swapped cell on the path of an endpoint that
# fails and did not, or fails by more than before (0.1 ps), is taken back, until
# no endpoint is worse. Reading pin slacks instead (get_property slack_min)
# missed hold misses of the fast corner in a trial on run r14's tree database.
proc swap_round {label candidates guard} {
    set before [failing_paths $guard]
    set active [dict create]
    foreach entry $candidates {
        lassign $entry cell inst master target
        swap $inst $target
        dict set active $cell $entry
    }
    refresh_parasitics
    set back 0
    for {set pass 1} {$pass <= 5} {incr pass} {
        set undo {}
        dict for {end info} [failing_paths $guard] {
            lassign $info slack cells
            if {[dict exists $before $end] && $slack >= [lindex [dict get $before $end] 0] - 1e-13} {
                continue
            }
            foreach cell $cells {
                if {[dict exists $active $cell]} {
                    lappend undo [dict get $active $cell]
                    dict unset active $cell
                }
            }
        }
        if {[llength $undo] == 0} {
            break
        }
        foreach entry $undo {
            lassign $entry cell inst master target
            swap $inst $master
        }
        refresh_parasitics
        incr back [llength $undo]
    }
    incr ::swapped [dict size $active]
    incr ::reverted $back
    puts "eco_swap: $label: [llength $candidates] cells swapped, $back taken back"
    return [dict size $active]
}

# 1. Setup: faster flavours on paths within a margin of failing, hold guarded.
# The margin stands for the difference between this view and sign-off's: run
# r18's fix stage, with the block routed again and this swap after it on run
# r18's database (a study), ended at -0.3 ps at SS on a receive input and
# +0.45 ps at an output, where sign-off would decide by fractions of a ps.
set setup_margin 5.0
for {set round 1} {$round <= 6} {incr round} {
    lassign [path_cells max 1 $setup_margin] count cells
    set candidates {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set parts [flavour $master]
        if {$parts eq "" || [lindex $parts 1] eq "SL" || [string match ICG* $master] || [on_clock_network $inst]} {
            continue
        }
        lappend candidates [list $cell $inst $master [lindex $parts 0]SL]
    }
    puts "eco_swap: setup round $round: $count endpoints fail or are within $setup_margin ps"
    if {[llength $candidates] == 0 || [swap_round "setup round $round" $candidates min] == 0} {
        break
    }
}

# 2. Hold: slower flavours on failing paths, registers left alone, setup guarded
set slower [dict create SL L L R]
for {set round 1} {$round <= 3} {incr round} {
    lassign [path_cells min 0] count cells
    set candidates {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set parts [flavour $master]
        if {$parts eq "" || [lindex $parts 1] eq "R" || [[$inst getMaster] isSequential] \
            || [string match ICG* $master] || [on_clock_network $inst]} {
            continue
        }
        lappend candidates [list $cell $inst $master [lindex $parts 0][dict get $slower [lindex $parts 1]]]
    }
    puts "eco_swap: hold round $round: $count endpoints fail"
    if {[llength $candidates] == 0 || [swap_round "hold round $round" $candidates max] == 0} {
        break
    }
}

puts "eco_swap: $::swapped cells swapped, $::reverted swaps taken back"
swap_report after
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
