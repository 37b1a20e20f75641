# Touch-up ECO on the fix stage's database: slow nets (flow/flow.mk, stage
# touchup)
#
# The fix stage plans on the swapped database and then routes the whole
# block again, which moves the figures that it planned from (run r19: a
# net of 92 loads went from under the 294 ps slew threshold to 338 ps, and a
# scan_shift hold endpoint at FF from above the margin to -0.25 ps). The
# touch-up plans once more on the fix stage's own extraction: hold by flavour
# swaps (flow/eco_touchup_swap.tcl, no wire changes), and here the 'drive'
# lines of the SS rate_a plan, the only edit that needs wires:
#   drive   a net driven by a buffer with at least split_loads loads: a twin
#           of that buffer takes the half of the loads away from the driver,
#           placed at their centre, its input on the net itself where setup
#           through the net leaves room (series_setup), else on the driver's
#           input net; a net driven
#           otherwise (a port, a gate): a BUFx4f beside the driver drives it,
#           as in the fix stage.
# The changed nets alone are routed again (run r17's second hold pass: 4
# delay cells, 8 nets, 0 markers after the router's 6th round). Run r19's
# first touch-up also put delay cells at 8 hold endpoints: the long input
# nets that they split (80 um from the east pins) kept router markers
# (runs/run-r20.rst), hence the swaps for hold.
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
# Setup slack at SS through a split net (ps) for the twin to hang on the net
# itself, one buffer more on the moved loads' paths (about 20 ps at SS)
set series_setup 40

# Plans: the worst slew of each net
set drives {}
foreach file $::env(TOUCHUP_PLANS) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            drive {
                lassign $fields - net slew
                dict set drives $net $slew
            }
            early - unhold - hold - hold_from - hold_si - hold_at {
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
puts "eco_touchup: [dict size $drives] slow nets planned"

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
set edits [dict size $drives]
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
        # The twin hangs on the net itself when the paths through the net
        # keep series_setup ps of setup at SS, so that only this net and the
        # twin's are routed again; else beside the driver on its input net,
        # which is then routed again too
        set paths [sta::find_timing_paths -path_delay max -through $sta_net -group_path_count 1 -endpoint_path_count 1 -scenes $slow]
        set setup [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 1e6}]
        set input [expr {$setup >= $series_setup ? $net : [[$inst findITerm A] getNet]}]
        set twin [add_inst [[$inst getMaster] getName] $name $x $y]
        set out [new_net ${name}_net]
        foreach entry $far {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $out
        }
        [$twin findITerm A] connect $input
        [$twin findITerm Y] connect $out
        touch $input
        touch $net
        touch $out
        puts "eco_touchup: drive $net_name ($slew ps, [llength $loads] loads from [$inst getName] [[$inst getMaster] getName], setup [format %.1f $setup] ps through it): $name takes [llength $far] at [format %.2f,%.2f [um $x] [um $y]], its input on [$input getName]"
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
