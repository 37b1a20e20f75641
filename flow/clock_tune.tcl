# Clock tune on the routed steatite_ll, before the flavour swap (flow/flow.mk)
#
# The tree stage's reshape (flow/clock_reshape.tcl) ends at the first leaf
# that no try makes earlier. On run r22 it ended at 401.6 ps (late arrival,
# slow corner, placement parasitics) under clkbuf_leaf_27, and sign-off's
# insertion at SS was 372.5 ps nominal (402.3 late) against the
# specification's 350: 2,215 of 26,758 sinks were over, all under four
# level-4 buffers (clkbuf_4_10, 4_3, 4_8 and 4_9), whose nets carried 10 to
# 18 leaf buffers over up to 80 um (clkbuf_4_10: 15 leaves, 83.6 fF, 66.5 ps
# of slew, and leaf inputs 31 to 63 ps after its output).
#
# First the stage buffers of free flops under leaves beyond the target are
# made one size larger (see below). Then rounds like the reshape's run here on
# the routed database, with the same
# measure (flow/clock_reshape.tcl's procedures: late arrival at each leaf
# buffer's output plus the leaf's depth below it, slow corner, placement
# parasitics, clock wires at M5's resistance). Each round takes the latest
# leaf under a level-4 buffer not yet left, and tries (each try is a new
# estimate of the whole block, about 40 s, so the tree stage's third try,
# the leaf on another level-4 buffer, is left out; on run r22 it lowered the
# excess below by 41 ps where the move lowered it by 158)
#   move   its level-4 buffer to the centre of its leaves;
#   split  its level-4 buffer with a twin on the same input net: the leaves
#          are parted in two groups by location (two means, seeded by the
#          two leaves farthest apart), the twin takes the group farther from
#          the buffer, and each buffer stands at its group's centre;
#   upper  the level-3 buffer above it moved to the centre of its loads (run
#          r22: clkbuf_3_4 stood 125 um from clkbuf_4_8, which the tree
#          stage's reshape had moved to its leaves, and 4_8's input came 25 ps
#          after the other level-4 inputs);
#   resize its level-4 buffer as a BUFx24, the size of the tree's root
#          buffers.
# A try counts by the excess, the sum over leaves of their time beyond the
# target TUNE_TARGET (late, this measure; 360 ps, about 335 ps nominal at
# sign-off on run r22's ratio of late to nominal): the best try stays if it
# lowers the excess by more than 1 ps and raises the latest sink by no more
# than 0.5 ps; a level-4 buffer that no try improves is left. The rounds end
# once the latest sink is within the target, no level-4 buffer is left to
# try, or after 10 rounds.
# Then each 'pin_buffer' line of TUNE_PLAN (flow/eco_fix_plan.tcl at SS in
# rate_a on this database's extraction: a port on a path within the setup
# margin whose net drives one buffer more than 30 um from the pin) moves that
# buffer beside the pin, so that it drives the long wire in place of the
# port's driving cell (run r22: m2s_req_ready's pin on the east edge, its
# input buffer 141 um away, 104.6 ps on the port's net at SS on a path 7.8 ps
# short with every cell SLVT). Hold on those paths is left to the fix
# stage's plans, which are made after this stage.
# Then the changed nets lose their wires and are routed again
# (flow/eco_route.tcl), and the fill cells go back.
# Run through ORFS's "run" target with TUNE_PLAN set; reads 5_route, writes
# 5_2_tune.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $::env(STEATITE_FLOW_SDC)
set_propagated_clock [all_clocks]

source $::env(PROJECT_DIR)/flow/clock_reshape.tcl

set target [expr {[info exists ::env(TUNE_TARGET)] ? $::env(TUNE_TARGET) : 360.0}]
set max_rounds 10

remove_fillers
global_route -start_incremental
set touched {}
proc tune_touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# The loads of a buffer's output net
proc tune_loads {parent} {
    set loads {}
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc tune_centre_of {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [reshape_xy [$iterm getInst]] x y
        incr sx $x
        incr sy $y
    }
    return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}
# Two groups of loads by location: seeds at the two loads farthest apart,
# then ten rounds of nearest-centre assignment
proc tune_part {loads} {
    set far 0.0
    set seeds {}
    foreach a $loads {
        foreach b $loads {
            set d [reshape_distance [reshape_xy [$a getInst]] [reshape_xy [$b getInst]]]
            if {$d > $far} {
                set far $d
                set seeds [list [reshape_xy [$a getInst]] [reshape_xy [$b getInst]]]
            }
        }
    }
    lassign $seeds c1 c2
    for {set i 0} {$i < 10} {incr i} {
        set g1 {}
        set g2 {}
        foreach load $loads {
            set xy [reshape_xy [$load getInst]]
            if {[reshape_distance $xy $c1] <= [reshape_distance $xy $c2]} {
                lappend g1 $load
            } else {
                lappend g2 $load
            }
        }
        if {![llength $g1] || ![llength $g2]} {
            return ""
        }
        set c1 [tune_centre_of $g1]
        set c2 [tune_centre_of $g2]
    }
    return [list $g1 $g2]
}
# Legalize the given instances at the given centres with every other cell locked
proc tune_place {pairs} {
    set moving {}
    foreach {inst xy} $pairs {
        lassign $xy x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend moving $inst
    }
    set locked {}
    foreach other [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $moving $other] < 0 && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    detailed_placement -max_displacement {60 60}
    foreach other $locked {
        $other setPlacementStatus PLACED
    }
}
set split_count 0
# A twin of the level-4 buffer; returns {twin net group1 group2 home}, or ""
proc tune_split {parent} {
    set loads [tune_loads $parent]
    if {[llength $loads] < 4} {
        return ""
    }
    set groups [tune_part $loads]
    if {$groups eq ""} {
        return ""
    }
    lassign $groups g1 g2
    # The twin takes the group farther from the buffer
    set here [reshape_xy $parent]
    if {[reshape_distance $here [tune_centre_of $g1]] > [reshape_distance $here [tune_centre_of $g2]]} {
        lassign [list $g2 $g1] g1 g2
    }
    set name clk_ll_split_$::split_count
    incr ::split_count
    set block [ord::get_db_block]
    set twin [odb::dbInst_create $block [$parent getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set old [[$parent findITerm Y] getNet]
    if {[$old getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule [$old getNonDefaultRule]
    }
    [$twin findITerm A] connect [[$parent findITerm A] getNet]
    [$twin findITerm Y] connect $net
    foreach iterm $g2 {
        $iterm disconnect
        $iterm connect $net
    }
    set home [$parent getLocation]
    tune_place [list $parent [tune_centre_of $g1] $twin [tune_centre_of $g2]]
    return [list $twin $net $g1 $g2 $home]
}
proc tune_unsplit {parent split} {
    lassign $split twin net g1 g2 home
    set old [[$parent findITerm Y] getNet]
    foreach iterm $g2 {
        $iterm disconnect
        $iterm connect $old
    }
    $twin setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $twin
    odb::dbNet_destroy $net
    $parent setLocation {*}$home
    incr ::split_count -1
}

# Level-4 buffers and the leaves' depths, as the reshape reads them
set level4 {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_4_\d+_(_f|0)_clk_ll_root_clk$} [$inst getName]]} {
        lappend level4 $inst
    }
}
if {[llength $level4] == 0} {
    utl::error FLW 966 "clock_tune: no level-4 buffer of clk_ll"
}
# Each leaf buffer's depth: its latest sink less its output
proc tune_depths {} {
    estimate_parasitics -placement
    set latest_sink {}
    foreach pin [all_registers -clock clk_ll -clock_pins] {
        set leaf [reshape_leaf_of [sta::sta_to_db_inst [$pin instance]]]
        if {$leaf eq ""} {
            continue
        }
        set time [get_property $pin arrival_max_rise]
        if {![dict exists $latest_sink $leaf] || [dict get $latest_sink $leaf] < $time} {
            dict set latest_sink $leaf $time
        }
    }
    set ::reshape_depth {}
    dict for {leaf time} $latest_sink {
        dict set ::reshape_depth $leaf [expr {$time - [reshape_late [$leaf getName]/Y]}]
    }
}
tune_depths
lassign [reshape_latest] start who
puts [format "clock_tune: %d leaf buffers under %d level-4 buffers, latest sink %.1f ps under %s, target %.1f" \
          [dict size $::reshape_depth] [llength $level4] $start [$who getName] $target]

# Each leaf's time (late arrival at its output plus its depth), the latest,
# and the excess: the sum over leaves of the time beyond the target. A try
# counts by the excess, so that a subtree can come down while another one
# still holds the latest sink (run r22: 4_10's split read the same latest as
# before, which another subtree held).
proc tune_eval {} {
    estimate_parasitics -placement
    set latest 0.0
    set who ""
    set excess 0.0
    set times {}
    dict for {leaf depth} $::reshape_depth {
        set time [expr {[reshape_late [$leaf getName]/Y] + $depth}]
        dict set times $leaf $time
        if {$time > $latest} {
            set latest $time
            set who $leaf
        }
        if {$time > $::target} {
            set excess [expr {$excess + $time - $::target}]
        }
    }
    return [list $latest $who $excess $times]
}
proc tune_better {try best} {
    lassign $try latest - excess
    lassign $best best_latest - best_excess
    return [expr {$excess < $best_excess - 1.0 && $latest <= $best_latest + 0.5}]
}
set exhausted {}
set now [tune_eval]
puts [format "clock_tune: excess %.1f ps over %d leaves" [lindex $now 2] [dict size $::reshape_depth]]

# First, the stage buffers (flow/clock_gates.tcl: one BUFx4 for each cluster
# of free flops, in place of a gate) under leaves beyond the target, one size
# up: on run r22 such a stage took 49.2 ps at SS to 13 flops where the gates
# beside it took 29 to 30 ps, and 1,160 of the 2,215 sinks over 350 ps hung
# on stages.
set stage_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set staged {}
foreach inst [$block getInsts] {
    if {![string match clk_ll_stage_* [$inst getName]] || [[$inst getMaster] getName] ne "BUFx4_ASAP7_75t_SL"} {
        continue
    }
    set leaf [reshape_driver [$inst findITerm A]]
    if {$leaf eq "" || ![dict exists [lindex $now 3] $leaf] || [dict get [lindex $now 3] $leaf] <= $target} {
        continue
    }
    set centre [reshape_xy $inst]
    $inst swapMaster $stage_master
    lappend staged $inst $centre
    tune_touch [[$inst findITerm A] getNet]
    tune_touch [[$inst findITerm Y] getNet]
}
if {[llength $staged]} {
    tune_place $staged
    tune_depths
    set before $now
    set now [tune_eval]
    puts [format "clock_tune: %d stage buffers now BUFx6f: latest %.1f -> %.1f ps, excess %.1f -> %.1f" [expr {[llength $staged] / 2}] \
              [lindex $before 0] [lindex $now 0] [lindex $before 2] [lindex $now 2]]
}
for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign $now current - excess
    if {$current <= $target} {
        puts [format "clock_tune: latest sink %.1f ps, within the target" $current]
        break
    }
    # The latest leaf under a level-4 buffer that a try may still improve
    set leaf ""
    set leaf_time 0.0
    dict for {candidate depth} $::reshape_depth {
        set above [reshape_driver [$candidate findITerm A]]
        if {[dict exists $exhausted [$above getName]]} {
            continue
        }
        set time [dict get [lindex $now 3] $candidate]
        if {$time > $leaf_time} {
            set leaf $candidate
            set leaf_time $time
        }
    }
    if {$leaf eq "" || $leaf_time <= $target} {
        puts "clock_tune: round $round, no level-4 buffer left to try; stop"
        break
    }
    set parent [reshape_driver [$leaf findITerm A]]
    set best ""
    set best_figures $now
    # (a) the level-4 buffer at the centre of its leaves
    set home [$parent getLocation]
    set centre [reshape_centre $parent]
    if {[reshape_distance [reshape_xy $parent] $centre] > 10.0} {
        tune_place [list $parent $centre]
        set figures [tune_eval]
        set moved [$parent getLocation]
        puts [format "clock_tune: round %d, %s moved %.1f um toward its leaves: latest %.1f ps, excess %.1f" $round [$parent getName] \
                  [reshape_distance $home $moved] [lindex $figures 0] [lindex $figures 2]]
        if {[tune_better $figures $best_figures]} {
            set best [list move $moved]
            set best_figures $figures
        }
        $parent setLocation {*}$home
    }
    # (b) the level-3 buffer above it at the centre of its loads
    set upper [reshape_driver [$parent findITerm A]]
    if {$upper ne "" && [regexp {^clkbuf_3_} [$upper getName]]} {
        set upper_home [$upper getLocation]
        set upper_centre [reshape_centre $upper]
        if {[reshape_distance [reshape_xy $upper] $upper_centre] > 10.0} {
            tune_place [list $upper $upper_centre]
            set figures [tune_eval]
            set upper_moved [$upper getLocation]
            puts [format "clock_tune: round %d, %s moved %.1f um toward its loads: latest %.1f ps, excess %.1f" $round [$upper getName] \
                      [reshape_distance $upper_home $upper_moved] [lindex $figures 0] [lindex $figures 2]]
            if {[tune_better $figures $best_figures]} {
                set best [list upper $upper $upper_moved]
                set best_figures $figures
            }
            $upper setLocation {*}$upper_home
        }
    }
    # (c) the level-4 buffer one size up (BUFx24, as the tree's root buffers)
    set master [$parent getMaster]
    set larger [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
    if {$larger ne "NULL" && [$master getName] ne [$larger getName]} {
        set parent_home [$parent getLocation]
        $parent swapMaster $larger
        tune_place [list $parent [reshape_xy $parent]]
        set figures [tune_eval]
        puts [format "clock_tune: round %d, %s as %s: latest %.1f ps, excess %.1f" $round [$parent getName] \
                  [$larger getName] [lindex $figures 0] [lindex $figures 2]]
        if {[tune_better $figures $best_figures]} {
            set best [list resize [$parent getLocation]]
            set best_figures $figures
        }
        $parent swapMaster $master
        $parent setLocation {*}$parent_home
    }
    # (d) the level-4 buffer split in two (the last try, since it stays in
    # the database when it is the best)
    set split [tune_split $parent]
    if {$split ne ""} {
        set figures [tune_eval]
        puts [format "clock_tune: round %d, %s split, %d and %d leaves: latest %.1f ps, excess %.1f" $round [$parent getName] \
                  [llength [lindex $split 2]] [llength [lindex $split 3]] [lindex $figures 0] [lindex $figures 2]]
        if {[tune_better $figures $best_figures]} {
            set best [list split]
            set best_figures $figures
        } else {
            tune_unsplit $parent $split
            set split ""
        }
    }
    if {$best eq ""} {
        dict set exhausted [$parent getName] 1
        puts [format "clock_tune: round %d, no try improves %s; it is left" $round [$parent getName]]
        continue
    }
    tune_touch [[$parent findITerm A] getNet]
    tune_touch [[$parent findITerm Y] getNet]
    switch -- [lindex $best 0] {
        move {
            $parent setLocation {*}[lindex $best 1]
            puts [format "clock_tune: %s moved to %s" [$parent getName] [lindex $best 1]]
        }
        upper {
            lassign $best - upper upper_moved
            $upper setLocation {*}$upper_moved
            tune_touch [[$upper findITerm A] getNet]
            tune_touch [[$upper findITerm Y] getNet]
            puts [format "clock_tune: %s moved to %s" [$upper getName] $upper_moved]
        }
        resize {
            $parent swapMaster $larger
            $parent setLocation {*}[lindex $best 1]
            puts [format "clock_tune: %s now %s at %s" [$parent getName] [$larger getName] [lindex $best 1]]
        }
        split {
            lassign $split twin net
            lappend level4 $twin
            tune_touch $net
            puts [format "clock_tune: %s split; %s at %s takes %d leaves" [$parent getName] [$twin getName] \
                      [$twin getLocation] [llength [lindex $split 3]]]
        }
    }
    # The figures of the kept try (the timer's parasitics may be a later
    # try's, which the next try's estimate replaces)
    set now $best_figures
    puts [format "clock_tune: latest sink %.1f -> %.1f ps, excess %.1f -> %.1f" $current [lindex $now 0] $excess [lindex $now 2]]
}
lassign [reshape_measure] final who
puts [format "clock_tune: latest sink %.1f ps before, %.1f after (under %s)" $start $final [$who getName]]

# Port buffers beside their pins
if {![info exists ::env(TUNE_PLAN)] || ![file exists $::env(TUNE_PLAN)]} {
    utl::error FLW 970 "clock_tune: no plan (TUNE_PLAN)"
}
set channel [open $::env(TUNE_PLAN)]
set lines [split [read $channel] \n]
close $channel
set core [$block getCoreArea]
set moves {}
foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "pin_buffer"} {
        continue
    }
    lassign $fields - port buffer distance slack delay
    set bterm [$block findBTerm $port]
    set inst [$block findInst $buffer]
    if {$bterm eq "NULL" || $inst eq "NULL"} {
        utl::error FLW 971 "clock_tune: no port $port or no instance $buffer"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    lappend moves $inst [list $x $y]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            tune_touch [$iterm getNet]
        }
    }
    puts "clock_tune: pin $port: $buffer moved beside the pin (setup $slack ps at SS, $distance um from the pin, $delay ps on the port's net)"
}
if {[llength $moves]} {
    tune_place $moves
    foreach {inst xy} $moves {
        set box [$inst getBBox]
        puts [format "clock_tune: %s at %.2f,%.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
puts "clock_tune: [expr {[llength $moves] / 2}] port buffers moved beside their pins"
check_placement -verbose

# The changed nets lose their wires and are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "clock_tune: [dict size $touched] nets to route again, $split_count buffers added"
global_route -end_incremental -allow_congestion
if {[dict size $touched]} {
    source $::env(PROJECT_DIR)/flow/eco_route.tcl
    eco_route $::env(REPORTS_DIR)/5_2_tune_drc.rpt
    set left [eco_reroute $::env(REPORTS_DIR)/5_2_tune_drc.rpt 2]
    if {$left > 0} {
        utl::warn FLW 967 "clock_tune: the router leaves $left markers"
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    utl::error FLW 968 "clock_tune left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_tune.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_2_tune.sdc
