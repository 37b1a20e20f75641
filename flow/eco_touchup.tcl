# Touch-up ECO on the fix stage's database (flow/flow.mk, stage touchup)
#
# The fix stage plans on the swapped database and then routes the whole
# block again, which moves the figures that it planned from (run r19: a
# scan_shift hold endpoint at FF went from above the 8 ps margin to -0.25 ps,
# and a net of 92 loads from under the 294 ps slew threshold to 338 ps).
# This stage plans once more on the fix stage's own extraction
# (flow/eco_fix_plan.tcl, the same four sessions) and makes the few edits
# that the plans name, routed on the changed nets only (run r17's second hold
# pass: 4 delay cells, 8 nets, 0 markers after the router's 6th round):
#   hold    a delay cell ahead of the endpoint pin, when its setup slack at
#           SS under the flow SDC leaves room for it (as the fix stage does);
#   drive   a net driven by a buffer with at least split_loads loads: a twin
#           of that buffer on the same input net takes the half of the loads
#           away from the driver, placed at their centre; a net driven
#           otherwise (a port, a gate): a BUFx4f beside the driver drives it,
#           as in the fix stage.
# Setup lines of the SS plan (early, unhold) are reported and left: the
# flavour swap after this stage reads setup on the new extraction.
# Run through ORFS's "run" target, with TOUCHUP_INPUT (a database in the
# results folder, without .odb), TOUCHUP_SPEF (its extraction) and
# TOUCHUP_PLANS (the plan files) set; writes 5_7_touchup.odb and .sdc.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {TOUCHUP_INPUT TOUCHUP_SPEF TOUCHUP_PLANS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 970 "eco_touchup: $name is not set"
    }
}
load_design $::env(TOUCHUP_INPUT).odb $::env(TOUCHUP_INPUT).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach scene_name [sta::scenes] {
    read_spef -corner $scene_name $::env(TOUCHUP_SPEF)
}
set slow [lindex [sta::scenes] 0]
foreach scene_name [sta::scenes] {
    if {[string match -nocase *slow* $scene_name]} {
        set slow $scene_name
    }
}
# A net split in two needs this many loads; below it a new buffer drives it
set split_loads 8

# Plans: the worst slack of each hold pin, the worst slew of each net
set holds {}
set drives {}
foreach file $::env(TOUCHUP_PLANS) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            hold {
                lassign $fields - pin slack start
                if {![dict exists $holds $pin] || [dict get $holds $pin] > $slack} {
                    dict set holds $pin $slack
                }
            }
            drive {
                lassign $fields - net slew
                dict set drives $net $slew
            }
            early - unhold - hold_from - hold_si - hold_at {
                puts "eco_touchup: left: $line"
            }
            note - "" {}
            default {
                utl::error FLW 971 "eco_touchup: unknown plan line in $file: $line"
            }
        }
    }
    close $channel
}
puts "eco_touchup: [dict size $holds] hold pins, [dict size $drives] slow nets planned"

proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set touched {}
set added {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
# A new instance of a master at a place in DBU, touching the nets on its pins
proc add_inst {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 972 "eco_touchup: no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        utl::error FLW 973 "eco_touchup: an instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}
# The instance that insert_buffer made, named like a name (it may append a
# number): the one among those named like it that is not yet in the added list
proc inserted_like {name} {
    set made {}
    foreach inst [$::block getInsts] {
        if {[string match ${name}* [$inst getName]] && [lsearch -exact $::added $inst] < 0} {
            lappend made $inst
        }
    }
    if {[llength $made] != 1} {
        utl::error FLW 976 "eco_touchup: insert_buffer made [llength $made] instances named like $name"
    }
    lappend ::added [lindex $made 0]
    return [lindex $made 0]
}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        utl::error FLW 974 "eco_touchup: a net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# Fill and decap cells go before the edits, so that the new cells find room;
# filler_placement puts them back after routing
set edits [expr {[dict size $holds] + [dict size $drives]}]
if {$edits} {
    remove_fillers
    global_route -start_incremental
}

# Slow nets
set count 0
dict for {net_name slew} $drives {
    set sta_net [get_nets -quiet $net_name]
    if {$sta_net eq ""} {
        utl::error FLW 975 "eco_touchup: no net $net_name"
    }
    set net [sta::sta_to_db_net $sta_net]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    set name eco_touch_${count}_drive
    incr count
    if {$driver ne "" && ![llength [$net getBTerms]] && [llength $loads] >= $split_loads
        && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        # The twin: the loads sorted along the longer side of their box, and
        # the half on the far side from the driver moved to it
        set inst [$driver getInst]
        lassign [centre [$inst getBBox]] dx dy
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [centre [[$iterm getInst] getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set from [expr {$axis ? $dy : $dx}]
        set keyed {}
        foreach iterm $loads {
            set place [centre [[$iterm getInst] getBBox]]
            lappend keyed [list [expr {abs([lindex $place $axis] - $from)}] $iterm $place]
        }
        set keyed [lsort -real -index 0 $keyed]
        set far [lrange $keyed [expr {[llength $keyed] / 2}] end]
        set sx 0
        set sy 0
        foreach entry $far {
            lassign [lindex $entry 2] x y
            incr sx $x
            incr sy $y
        }
        set x [expr {$sx / [llength $far]}]
        set y [expr {$sy / [llength $far]}]
        set input [[$inst findITerm A] getNet]
        set twin [add_inst [[$inst getMaster] getName] $name $x $y]
        set out [new_net ${name}_net]
        [$twin findITerm A] connect $input
        [$twin findITerm Y] connect $out
        foreach entry $far {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $out
        }
        touch $input
        touch $net
        touch $out
        puts "eco_touchup: drive $net_name ($slew ps, [llength $loads] loads from [$inst getName] [[$inst getMaster] getName]): $name takes [llength $far] at [format %.2f,%.2f [um $x] [um $y]]"
    } else {
        # A buffer beside the driver (a port, or a cell's output) drives the net
        set place ""
        foreach bterm [$net getBTerms] {
            set place [centre [$bterm getBBox]]
        }
        if {$driver ne ""} {
            set place [centre [[$driver getInst] getBBox]]
        }
        set core [$block getCoreArea]
        lassign $place x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu)}]
        insert_buffer -net $net_name -buffer_cell BUFx4f_ASAP7_75t_L -location [list [um $x] [um $y]] \
            -buffer_name $name -net_name ${name}_net
        set inst [inserted_like $name]
        foreach iterm [$inst getITerms] {
            touch [$iterm getNet]
        }
        puts "eco_touchup: drive $net_name ($slew ps) by $name at [format %.2f,%.2f [um $x] [um $y]]"
    }
}
puts "eco_touchup: $count slow nets"

# Delay cells ahead of hold endpoints, where setup at SS leaves room
set count 0
dict for {pin_name slack} $holds {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        utl::error FLW 977 "eco_touchup: no pin $pin_name"
    }
    set ends [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1 -scenes $slow]
    set setup [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 1e6}]
    if {$setup >= 60} {
        set cell HB1xp67_ASAP7_75t_R
    } elseif {$setup >= 30} {
        set cell BUFx2_ASAP7_75t_R
    } else {
        puts "eco_touchup: hold $pin_name ($slack ps) left: setup slack [format %.1f $setup] ps at SS"
        continue
    }
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$sink findITerm [file tail $pin_name]]
    lassign [centre [$iterm getBBox]] x y
    set name eco_touch_${count}_hold
    incr count
    touch [$iterm getNet]
    insert_buffer -load_pins $pin -buffer_cell $cell -location [list [um $x] [um $y]] \
        -buffer_name $name -net_name ${name}_net
    set inst [inserted_like $name]
    foreach other [$inst getITerms] {
        touch [$other getNet]
    }
    puts "eco_touchup: hold $pin_name ($slack ps, setup [format %.1f $setup] ps) by $name ($cell)"
}
puts "eco_touchup: $count delay cells"

if {$edits} {
    # Placement of the new cells only, every other cell locked meanwhile, with
    # two sites of padding so that they leave their neighbours' pins access
    set status {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            dict set status [$inst getName] PLACED
            $inst setPlacementStatus LOCKED
        }
    }
    if {[llength $added]} {
        set_placement_padding -instances [get_cells eco_touch_*] -left 2 -right 2
        detailed_placement -max_displacement {30 6}
        set_placement_padding -instances [get_cells eco_touch_*] -left 0 -right 0
    }
    dict for {name kept} $status {
        [$block findInst $name] setPlacementStatus $kept
    }
    check_placement -verbose
    foreach inst $added {
        puts "eco_touchup: [$inst getName] [[$inst getMaster] getName] at [format %.2f,%.2f [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]"
    }
    # Only the changed nets lose their wires and are routed again; the
    # router's pin-access stops and its markers are handled as in the fix
    # stage (flow/eco_route.tcl)
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco_touchup: [dict size $touched] nets to route again, [llength $added] cells added"
    global_route -end_incremental -allow_congestion
    source $::env(PROJECT_DIR)/flow/eco_route.tcl
    eco_route $::env(REPORTS_DIR)/5_7_touchup_drc.rpt
    set left [eco_reroute $::env(REPORTS_DIR)/5_7_touchup_drc.rpt 2]
    if {$left > 0} {
        utl::warn FLW 978 "eco_touchup: the router leaves $left markers"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
} else {
    puts "eco_touchup: nothing planned; the database is written unchanged"
}
if {![design_is_routed]} {
    utl::error FLW 979 "eco_touchup: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_7_touchup.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_7_touchup.sdc
