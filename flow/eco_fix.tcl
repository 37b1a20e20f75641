# Repair ECO on the routed steatite_ll, after the flavour-swap stage
#
# Applies the plans of flow/eco_fix_plan.tcl (SS rate_a, FF rate_a, FF
# scan_shift, SS scan_shift), then places the new cells beside their targets with every
# other cell locked, and routes the block again (see below):
#   early   a register's clock pin moves from its leaf stage buffer's output
#           to the stage's input, when its own input paths keep the setup
#           margin and its output paths the hold margin at FF in both modes;
#   drive   a buffer beside the net's driver (a port, or a cell's output),
#           at least twice the driver's strength;
#   hold    a delay cell ahead of the endpoint pin, when its setup slack at
#           SS under the flow SDC leaves room for it;
#   unhold  a hold buffer out of a setup path from a port, when the hold
#           slack at FF in both modes keeps the margin without it;
#   pin     a port's one buffer, far from the pin on a setup path within the
#           margin, moved beside the pin; the hold slack from the port at FF
#           is logged, and hold after the move is the touch-up stage's;
#   stage   (reported only) a leaf stage buffer whose latest flop is clocked
#           more than 30 ps after the mean.
# Run through ORFS's "run" target, with FIX_PLANS naming the plan files.
source $::env(SCRIPTS_DIR)/load.tcl
# The swap stage's database and parasitics, or (FIX_INPUT, FIX_INPUT_SPEF) a
# database of this stage again, for a second pass
set input [expr {[info exists ::env(FIX_INPUT)] ? $::env(FIX_INPUT) : "5_4_swap"}]
set input_spef [expr {[info exists ::env(FIX_INPUT_SPEF)] ? $::env(FIX_INPUT_SPEF) : "$::env(RESULTS_DIR)/5_4_swap_before.spef"}]
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the routed wires, for the setup guard of the hold cells
foreach scene_name [sta::scenes] {
    read_spef -corner $scene_name $input_spef
}

set setup_margin 10.0
set hold_margin 8.0

# Plans
set early {}
set hold_from {}
set hold_si {}
set drives {}
set holds {}
set unholds {}
set hold_at {}
set pin_buffers {}
set pin_holds {}
set stage_ups {}
foreach file $::env(FIX_PLANS) {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            early {
                lassign $fields - reg stage slack into delay
                dict set early $reg [list $stage $slack $into $delay]
            }
            hold_from {
                lassign $fields - reg slack delay
                dict lappend hold_from $reg [list $slack $delay]
            }
            hold_si {
                lassign $fields - reg pin slack delay
                dict lappend hold_si $reg [list $pin $slack $delay]
            }
            drive {
                dict set drives [lindex $fields 1] [lindex $fields 2]
            }
            unhold {
                lassign $fields - pin buffer slack delay
                dict set unholds $pin [list $buffer $slack $delay]
            }
            pin_buffer {
                lassign $fields - port buffer distance slack delay
                dict set pin_buffers $port [list $buffer $distance $slack $delay]
            }
            pin_hold {
                lassign $fields - port slack
                dict lappend pin_holds $port $slack
            }
            stage_up {
                lassign $fields - stage latest mean
                dict set stage_ups $stage [list $latest $mean]
            }
            hold_at {
                lassign $fields - pin buffer slack delay
                dict lappend hold_at $pin [list $buffer $slack $delay]
            }
            hold {
                lassign $fields - pin slack start
                if {![dict exists $holds $pin] || [dict get $holds $pin] > $slack} {
                    dict set holds $pin $slack
                }
            }
            note - "" {}
            default {
                utl::error FLW 950 "Unknown plan line in $file: $line"
            }
        }
    }
    close $channel
}

# Fill and decap cells go before the edits (remove_fillers takes both), so
# that the new cells find room; filler_placement puts them back after routing.
remove_fillers
global_route -start_incremental
set touched {}
set added {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}
proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The plans name objects as the timer does; the database escapes the
# hierarchy's separators and bus brackets in its flat names
proc db_inst {name} {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        utl::error FLW 956 "No instance $name"
    }
    return [sta::sta_to_db_inst $cell]
}
proc db_net {name} {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        utl::error FLW 957 "No net $name"
    }
    return [sta::sta_to_db_net $net]
}
# The names of instances like a name (insert_buffer may append a number)
proc named_like {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${name}* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
# A buffer by insert_buffer at a place in DBU (the other arguments name the
# net or the loads); the nets on its pins are routed again. The new instance
# is the one named like the name that was not there before (a database of a
# first pass of this stage holds that pass's cells, named alike).
proc eco_insert_buffer {name cell x y args} {
    set before [named_like $name]
    insert_buffer {*}$args -buffer_cell $cell -location [list [um $x] [um $y]] \
        -buffer_name $name -net_name ${name}_net
    set made {}
    foreach inst [named_like $name] {
        if {[lsearch -exact $before $inst] < 0} {
            lappend made $inst
        }
    }
    if {[llength $made] != 1} {
        utl::error FLW 953 "insert_buffer made [llength $made] instances named like $name"
    }
    set inst [lindex $made 0]
    lappend ::added $inst
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
proc um {dbu_value} {
    return [expr {$dbu_value / double($::dbu)}]
}

# Early clock
set count 0
dict for {reg figures} $early {
    lassign $figures stage slack into delay
    set ok [expr {$into ne "none" && $into - $delay >= $setup_margin}]
    set reasons "setup into it [expr {$into eq "none" ? "none" : "$into ps"}] less the stage's $delay ps"
    if {[dict exists $hold_from $reg]} {
        foreach pair [dict get $hold_from $reg] {
            lassign $pair fast_slack fast_delay
            append reasons ", hold from it $fast_slack ps less $fast_delay ps at FF"
            if {$fast_slack ne "none" && $fast_slack - $fast_delay < $hold_margin} {
                set ok 0
            }
        }
    } else {
        set ok 0
        append reasons ", no FF figure"
    }
    if {!$ok} {
        puts "eco_fix: early $reg left: $reasons"
        continue
    }
    set inst [db_inst $reg]
    set stage_inst [db_inst $stage]
    set clock_pin [$inst findITerm CLK]
    set from [$clock_pin getNet]
    set to [[$stage_inst findITerm A] getNet]
    touch $from
    touch $to
    $clock_pin disconnect
    $clock_pin connect $to
    incr count
    puts "eco_fix: early $reg from [$from getName] to [$to getName] ($reasons)"
    # Its scan successor's input, which would lose its hold margin, joins
    # the delay cells below (its slack less the stage's delay)
    if {[dict exists $hold_si $reg]} {
        foreach pair [dict get $hold_si $reg] {
            lassign $pair pin fast_slack fast_delay
            set left [format %.1f [expr {$fast_slack - $fast_delay}]]
            if {![dict exists $holds $pin] || [dict get $holds $pin] > $left} {
                dict set holds $pin $left
            }
            puts "eco_fix: early $reg: hold at $pin $fast_slack ps less $fast_delay ps at FF, a delay cell there"
        }
    }
}
puts "eco_fix: $count registers clocked one stage earlier"

# Hold buffers out of setup paths from ports: the SS plan names an endpoint
# within the setup margin and a hold buffer inside its path; the buffer goes
# when both FF plans leave the hold margin at that endpoint after its delay.
# (Run r18's fix edits, the block routed again and swapped again, as a study:
# a receive input ended at -0.3 ps at SS with every cell on it SLVT, while
# its hold slack at FF was 102 ps with six hold buffers on it.)
set count 0
dict for {pin_name figures} $unholds {
    lassign $figures buffer setup buffer_delay
    set ok 1
    set reasons "setup $setup ps at SS, $buffer $buffer_delay ps there"
    set figures_ff [expr {[dict exists $hold_at $pin_name] ? [dict get $hold_at $pin_name] : {}}]
    if {[llength $figures_ff] < 2} {
        set ok 0
        append reasons ", [llength $figures_ff] FF figures"
    }
    foreach entry $figures_ff {
        lassign $entry other fast_slack fast_delay
        append reasons ", hold $fast_slack ps less $fast_delay ps at FF"
        if {$other ne $buffer || $fast_slack eq "none" || $fast_delay eq "none" || $fast_slack - $fast_delay < $hold_margin} {
            set ok 0
        }
    }
    if {!$ok} {
        puts "eco_fix: unhold $pin_name left: $reasons"
        continue
    }
    set inst [db_inst $buffer]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} {
        puts "eco_fix: unhold $pin_name left: $buffer drives [llength $loads] pins"
        continue
    }
    touch $in_net
    set load [lindex $loads 0]
    $load disconnect
    [$inst findITerm Y] disconnect
    [$inst findITerm A] disconnect
    $load connect $in_net
    odb::dbInst_destroy $inst
    dict unset touched [$out_net getName]
    odb::dbNet_destroy $out_net
    incr count
    puts "eco_fix: unhold $pin_name: $buffer taken out ($reasons)"
}
puts "eco_fix: $count hold buffers taken out"

# A port's far buffer beside its pin: the buffer then drives the long wire
# in place of the port's driving cell, whose delay into the long net is most
# of the port net's delay at SS (run r22: m2s_req_ready, 104.6 ps at SS and
# 48.2 at FF into 25.7 fF). The hold slack from the port at FF in both modes
# is logged; the move shortens that path too, and hold after it is planned
# by the touch-up stage on this stage's extraction (flavour swaps on the
# path), not here. No hold guard is applied: the one bound at hand, the FF
# hold slack less the port net's whole delay at FF, read 47.7 - 48.2 = -0.5
# ps on r22 (a one-corner session on its touched-up database), while the
# move keeps on the path the driving cell's delay into the 2.6 fF stub and
# the buffer's added delay into the long wire. The buffer is legalized on its
# own, up to 60 um from the pin, before the other new cells (run r22's
# scratch tune stage found room 22 um from m2s_req_ready's pin).
set count 0
dict for {port figures} $pin_buffers {
    lassign $figures buffer distance setup delay
    set reasons "setup $setup ps at SS, $buffer $distance um from the pin, $delay ps on the port's net"
    foreach slack [expr {[dict exists $pin_holds $port] ? [dict get $pin_holds $port] : {}}] {
        append reasons ", hold $slack ps at FF"
    }
    set bterm [$block findBTerm $port]
    set inst [$block findInst $buffer]
    if {$bterm eq "NULL" || $inst eq "NULL"} {
        utl::error FLW 969 "eco_fix: no port $port or no instance $buffer"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $dbu), [$core xMax] - 3 * $dbu)}]
    set y [expr {min(max($y, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set locked {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    detailed_placement -max_displacement {60 60}
    foreach other $locked {
        $other setPlacementStatus PLACED
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
    puts "eco_fix: pin $port: $buffer moved beside the pin at [format %.2f,%.2f [um $x] [um $y]] ($reasons)"
}
puts "eco_fix: $count port buffers moved beside their pins"

# Late leaf stage buffers are reported and left. Run r23 (commit 7a51a60)
# made the 52 planned stages BUFx8 in place of BUFx4: the legalizer, with
# two sites of padding, moved the ones beside the west port edge up to 14 um
# away from their flops, whose clocks then came later: clk_ll_stage_184,
# 11.9 um away, drove 21.3 fF in place of 8.3 and clocked
# u_rx/u_frontend/r1_flit[505] at 325.7 ps at FF in place of 292.8 (one-corner
# sessions on r22's and r23's touched-up databases), and hold from the
# receive ports at FF fell to -16.7 ps there, with no cell left for the
# touch-up to slow.
dict for {stage figures} $stage_ups {
    lassign $figures latest mean
    puts "eco_fix: stage $stage left (latest flop $latest ps, mean $mean ps at SS)"
}

# Drivers beside the driver of a net with a slow pin
set count 0
dict for {net_name slew} $drives {
    set net [db_net $net_name]
    set place ""
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # The new buffer drives the net's loads, so it is at least twice as
    # strong as the driver it follows (run r21: a BUFx4f after a larger
    # buffer took net19721's 112 scan-enable pins from 461.7 to 610.8 ps at
    # SS); after a port, a BUFx8
    set strength 4
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set place [location_of [$iterm getInst]]
            set strength 0
            regexp {x(\d+)} [[[$iterm getInst] getMaster] getName] -> strength
        }
    }
    set cell BUFx16f_ASAP7_75t_L
    foreach {size master} {4 BUFx4f 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12f 16 BUFx16f} {
        if {$size >= 2 * $strength} {
            set cell ${master}_ASAP7_75t_L
            break
        }
    }
    # Inside the core
    set core [$block getCoreArea]
    lassign $place x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $dbu)}]
    set name eco_fix_drive_$count
    touch $net
    eco_insert_buffer $name $cell $x $y -net $net_name
    incr count
    puts "eco_fix: drive $net_name ($slew ps) by $name ($cell) at [format %.2f,%.2f [um $x] [um $y]]"
}
puts "eco_fix: $count nets driven by a new buffer"

# Delay cells ahead of hold endpoints
set count 0
set slow [lindex [sta::scenes] 0]
foreach scene_name [sta::scenes] {
    if {[string match -nocase *slow* $scene_name]} {
        set slow $scene_name
    }
}
dict for {pin_name slack} $holds {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        puts "eco_fix: hold $pin_name left: not a pin"
        continue
    }
    set ends [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1 -scenes $slow]
    set setup [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 1e6}]
    if {$setup >= 60} {
        set cell HB1xp67_ASAP7_75t_R
    } elseif {$setup >= 30} {
        set cell BUFx2_ASAP7_75t_R
    } else {
        puts "eco_fix: hold $pin_name ($slack ps) left: setup slack [format %.1f $setup] ps at SS"
        continue
    }
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$sink findITerm [file tail $pin_name]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name eco_fix_hold_$count
    touch [$iterm getNet]
    eco_insert_buffer $name $cell $x $y -load_pins $pin
    incr count
    puts "eco_fix: hold $pin_name ($slack ps, setup [format %.1f $setup] ps) by $name ($cell)"
}
puts "eco_fix: $count delay cells"

# Placement of the new cells only: every other cell is locked meanwhile
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        continue
    }
    set kept [$inst getPlacementStatus]
    if {$kept in {PLACED}} {
        dict set status [$inst getName] $kept
        $inst setPlacementStatus LOCKED
    }
}
# Two sites of padding beside each new cell, so that it leaves its
# neighbours' pins their access
if {[llength $added]} {
    set_placement_padding -instances [get_cells eco_fix_*] -left 2 -right 2
    detailed_placement -max_displacement {30 6}
    set_placement_padding -instances [get_cells eco_fix_*] -left 0 -right 0
}
dict for {name kept} $status {
    [$block findInst $name] setPlacementStatus $kept
}
check_placement -verbose
foreach inst $added {
    puts "eco_fix: [$inst getName] [[$inst getMaster] getName] at [format %.2f,%.2f [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]"
}

# The changed nets lose their wires and are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_fix: [dict size $touched] nets to route again, [llength $added] cells added"
global_route -end_incremental -allow_congestion
# Then every signal net loses its wires, and the router routes the whole block
# again inside the guides that the database keeps (the global route's, and the
# incremental route's for the changed nets), as the routing stage does. On
# run r18 the incremental way (only the changed nets without wires) left 187
# markers that both marker rounds kept: the new halves of long nets that the
# stage's cells split lay in corridors one gcell wide among routed nets that
# the router would not move far enough. The routing stage's search reaches 0
# markers from the same guides (runs r17 and r18). The new wires change the
# parasitics of the whole block, so the stage ends with a second flavour swap
# on its own extraction (flow/flow.mk).
set rerouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco_fix: $rerouted more nets lose their wires; the router routes the block again"
# The router, again after DRT-1231 on a pin, and again on the nets that its
# markers name (flow/eco_route.tcl)
source $::env(PROJECT_DIR)/flow/eco_route.tcl
eco_route $::env(REPORTS_DIR)/5_5_fix_drc.rpt
set left [eco_reroute $::env(REPORTS_DIR)/5_5_fix_drc.rpt 2]
if {$left > 0} {
    utl::warn FLW 964 "eco_fix: the router leaves $left markers"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    utl::error FLW 955 "The ECO left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_fix.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_fix.sdc
