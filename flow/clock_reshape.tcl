# The last two levels of the clk_ll tree reshaped by timing, after the tree
# builder and before any repair (sourced by flow/cts_post.tcl)
#
# The builder places its level-4 buffers on the points of its H-tree and then
# legalizes them. Beside the staging and replay macros that left some of them
# far from their leaf buffers: on run r17 clkbuf_4_8__f stood on the staging
# macros' upper edge, 57 um from the centre of its 13 leaf buffers and 85 to
# 101 um from four of them, and clkbuf_4_1__f 58 um from the centre of its
# leaves in the channel between two replay macros. Their leaves were the
# latest of the tree (357.9 ps from the pin at SS on r17's swap stage, against
# 350). Each round takes the leaf buffer whose latest sink is latest and tries
# (a) that leaf on each of the three other level-4 buffers nearest it and (b)
# its level-4 buffer moved to the centre of its leaves, legalized with every
# other cell locked; the best try stays if it makes the latest sink at least
# half a picosecond earlier, and the rounds end at the first leaf that no try
# improves. Nothing else in the tree changes, and no cell is added.
#
# The measure is the late arrival at each leaf buffer's output (the slow
# corner's, with placement parasitics and the clock wires at M5's resistance)
# plus that leaf's own depth below it (its latest sink less its output, taken
# once before the first round, since nothing below a leaf buffer changes).

proc reshape_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc reshape_distance {a b} {
    lassign $a x1 y1
    lassign $b x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc reshape_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}
proc reshape_late {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $value]} {
        utl::error FLW 960 "clock_reshape: no late arrival at $pin_name"
    }
    return $value
}
# The leaf buffer above a sink's clock pin (through clock gates and stages)
proc reshape_leaf_of {inst} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set inst [reshape_driver $input]
        if {$inst eq ""} {
            return ""
        }
        if {[regexp {^clkbuf_leaf_\d+_clk_ll_root_clk$} [$inst getName]]} {
            return $inst
        }
    }
    return ""
}
proc reshape_latest {} {
    set latest 0.0
    set who ""
    dict for {leaf depth} $::reshape_depth {
        set time [expr {[reshape_late [$leaf getName]/Y] + $depth}]
        if {$time > $latest} {
            set latest $time
            set who $leaf
        }
    }
    return [list $latest $who]
}
proc reshape_measure {} {
    estimate_parasitics -placement
    return [reshape_latest]
}
proc reshape_hang {leaf parent} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [[$parent findITerm Y] getNet]
}
proc reshape_centre {parent} {
    set sx 0
    set sy 0
    set loads 0
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [reshape_xy [$iterm getInst]] x y
            incr sx $x
            incr sy $y
            incr loads
        }
    }
    return [list [expr {$sx / $loads}] [expr {$sy / $loads}]]
}
proc reshape_move {inst x y} {
    set locked {}
    foreach other [[ord::get_db_block] getInsts] {
        if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    detailed_placement -max_displacement {60 60}
    foreach other $locked {
        $other setPlacementStatus PLACED
    }
}

proc clock_reshape {} {
    set block [ord::get_db_block]
    set level4 {}
    foreach inst [$block getInsts] {
        # The builder names them clkbuf_4_N__f_... or clkbuf_4_N_0_... (runs
        # r17 to r21 and run r22, with the same OpenROAD build)
        if {[regexp {^clkbuf_4_\d+_(_f|0)_clk_ll_root_clk$} [$inst getName]]} {
            lappend level4 $inst
        }
    }
    if {[llength $level4] == 0} {
        utl::error FLW 961 "clock_reshape: no level-4 buffer of clk_ll"
    }
    estimate_parasitics -placement
    # Each leaf buffer's depth: its latest sink less its output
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
    lassign [reshape_latest] start who
    puts [format "clock_reshape: %d leaf buffers under %d level-4 buffers, latest sink %.1f ps under %s" \
              [dict size $::reshape_depth] [llength $level4] $start [$who getName]]
    set current $start
    for {set round 1} {$round <= 12} {incr round} {
        lassign [reshape_latest] current leaf
        set parent [reshape_driver [$leaf findITerm A]]
        set near {}
        foreach other $level4 {
            if {$other ne $parent} {
                lappend near [list $other [reshape_distance [reshape_xy $leaf] [reshape_xy $other]]]
            }
        }
        set best ""
        set best_time $current
        foreach pair [lrange [lsort -real -index 1 $near] 0 2] {
            lassign $pair other distance
            reshape_hang $leaf $other
            set time [lindex [reshape_measure] 0]
            puts [format "clock_reshape: round %d, %s on %s (%.1f um): %.1f ps" $round [$leaf getName] [$other getName] $distance $time]
            if {$time < $best_time - 0.5} {
                set best $other
                set best_time $time
            }
            reshape_hang $leaf $parent
        }
        set home [$parent getLocation]
        set centre [reshape_centre $parent]
        if {[reshape_distance [reshape_xy $parent] $centre] > 20.0} {
            reshape_move $parent {*}$centre
            set time [lindex [reshape_measure] 0]
            puts [format "clock_reshape: round %d, %s moved %.1f um toward its leaves: %.1f ps" $round [$parent getName] \
                      [reshape_distance $home [$parent getLocation]] $time]
            if {$time < $best_time - 0.5} {
                set best move
                set best_time $time
            } else {
                $parent setLocation {*}$home
            }
        }
        if {$best eq ""} {
            reshape_measure
            puts [format "clock_reshape: round %d, no try makes %s earlier; stop" $round [$leaf getName]]
            break
        }
        if {$best ne "move"} {
            reshape_hang $leaf $best
            puts [format "clock_reshape: %s from %s to %s" [$leaf getName] [$parent getName] [$best getName]]
        } else {
            puts [format "clock_reshape: %s moved to [$parent getLocation]" [$parent getName]]
        }
        reshape_measure
        puts [format "clock_reshape: latest sink %.1f -> %.1f ps" $current $best_time]
    }
    lassign [reshape_measure] final who
    puts [format "clock_reshape: latest sink %.1f ps before, %.1f after (under %s)" $start $final [$who getName]]
}
