# Root cells of clk_ll and clk_fab beside their clock pins, fixed before
# global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc root_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
    if {$inst eq "NULL"} {
        utl::error FLW 930 "Clock root cell $name is missing"
    }
    return $inst
}

# Cells that the search must not overlap: fixed and firm cells, and hard
# placement blockages. Placed cells move out of the way later.
proc root_obstacles {} {
    set block [ord::get_db_block]
    set rects {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
            set box [$inst getBBox]
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $rects
}

# Nearest legal site to a point, within a window of 15 um
proc place_root {inst x y} {
    set block [ord::get_db_block]
    set reach [expr {15 * [$block getDbUnitsPerMicron]}]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y - $reach || [$box yMin] > $y + $reach} {
            continue
        }
        set step [[$row getSite] getWidth]
        set low [expr {max([$box xMin], $x - $reach)}]
        set low [expr {[$box xMin] + (($low - [$box xMin] + $step - 1) / $step) * $step}]
        set high [expr {min([$box xMax] - $width, $x + $reach)}]
        set bottom [$box yMin]
        for {set left $low} {$left <= $high} {incr left $step} {
            set distance [expr {abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}]
            if {$best ne "" && $distance >= $best_distance} {
                continue
            }
            set clear 1
            foreach rect $::root_rects {
                lassign $rect x0 y0 x1 y1
                if {$left < $x1 && $left + $width > $x0 && $bottom < $y1 && $bottom + $height > $y0} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set best [list $left $bottom [$row getOrient]]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 931 "No free site within 15 um for [$inst getName]"
    }
    lassign $best left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    lappend ::root_rects [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
    puts [format "Clock root: %s (%s) at %.2f %.2f" [$inst getName] [$master getName] \
        [expr {double($left) / [$block getDbUnitsPerMicron]}] [expr {double($bottom) / [$block getDbUnitsPerMicron]}]]
}

proc pin_point {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        utl::error FLW 932 "Clock pin $name is not placed"
    }
    return [list $x $y]
}

# Flavours and sizes
# The gates and the OR drive one input each; the test muxes drive the tree's
# root buffer. SLVT takes about a fifth off each stage at SS.
set root_masters {
    u_clock_mux/u_gate_a/u_cell ICGx2_ASAP7_75t_SL
    u_clock_mux/u_gate_b/u_cell ICGx2_ASAP7_75t_SL
    u_clock_mux/u_join OR2x4_ASAP7_75t_SL
    u_clock_mux/u_test_mux_ll AO22x2_ASAP7_75t_SL
    u_clock_mux/u_test_inv INVx2_ASAP7_75t_SL
    u_clock_mux/u_test_mux_fab AO22x2_ASAP7_75t_SL
}
foreach {name master} $root_masters {
    [root_inst $name] swapMaster [[ord::get_db] findMaster $master]
}

# Places, from the pins inwards: each rate gate at its own pin, then the join
# and the test mux beside the gates, and the fabric mux at its pin
set ::root_rects [root_obstacles]
set inward [expr {2 * $dbu}]
lassign [pin_point clk_ra] x y
place_root [root_inst u_clock_mux/u_gate_a/u_cell] [expr {$x + $inward}] $y
lassign [pin_point clk_rb] x y
place_root [root_inst u_clock_mux/u_gate_b/u_cell] [expr {$x + $inward}] $y
set gates_y [expr {($y + [lindex [pin_point clk_ra] 1]) / 2}]
place_root [root_inst u_clock_mux/u_join] [expr {$x + 2 * $inward}] $gates_y
place_root [root_inst u_clock_mux/u_test_mux_ll] [expr {$x + 3 * $inward}] $gates_y
place_root [root_inst u_clock_mux/u_test_inv] [expr {$x + 4 * $inward}] $gates_y
lassign [pin_point clk_fab] x y
place_root [root_inst u_clock_mux/u_test_mux_fab] $x [expr {$y - $inward}]
