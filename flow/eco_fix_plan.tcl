# Plan of the repair ECO on the routed steatite_ll (flow/eco_fix.tcl applies it)
#
# One corner and one mode a session, since with several corners loaded a
# generated clock's latency mixes them (clk_ll is generated at the test mux).
# Reads the swapped database and the parasitics extracted from the routed
# database (the swap changes no wire), and writes a plan, one action a line,
# tab-separated:
#   early REG STAGE slack into delay (SS) a register that launches a setup miss and
#                             whose clock pin hangs on a leaf stage buffer: the
#                             pin moves to the stage's input net, one buffer
#                             earlier; with the setup slack into it and the
#                             stage's delay
#   drive NET slew            (SS) a net with a pin within the slew margin of its
#                             limit: a buffer beside the net's driver drives it
#   hold PIN slack START      (FF, and SS in scan_shift) an endpoint within
#                             the hold margin: a delay cell ahead of the pin
#   hold_from REG slack delay (FF) worst hold slack of the paths that a register
#                             of an 'early' line launches (lines read from
#                             FIX_EARLY) to other pins than scan inputs, and
#                             its stage buffer's delay here
#   hold_si REG PIN slack delay (FF) a scan input that such a register
#                             reaches with less hold slack than that delay and
#                             the margin
#   unhold PIN BUFFER slack delay (SS) an endpoint within the setup margin on
#                             a path from a port, and a hold buffer inside that
#                             path that could be taken out, with its delay here
#   pin_buffer PORT BUFFER distance slack delay (SS) a port on a path within
#                             the setup margin with no hold buffer inside it,
#                             whose net drives one buffer far from the pin:
#                             that buffer moves beside the pin; with its
#                             distance (um), the slack and the port net's
#                             delay here
#   pin_hold PORT slack       (FF) for each 'pin_buffer' line of FIX_EARLY:
#                             the worst hold slack of the paths from the port
#   stage_up STAGE latest mean (SS) a leaf stage buffer (BUFx4) whose latest
#                             flop is clocked more than 30 ps after the mean
#                             of clk_ll's register clock pins (nominal
#                             arrivals), reported (flow/eco_fix.tcl)
#   hold_at PIN BUFFER slack delay (FF) for each 'unhold' line of FIX_EARLY:
#                             the hold slack at the endpoint and the buffer's
#                             delay on that hold path ("none" if not on it)
#   note TEXT                 what was seen and left
#
#   openroad -exit flow/eco_fix_plan.tcl, with FIX_ODB FIX_SPEF FIX_CORNER
#   FIX_MODE FIX_PLAN (written) [FIX_EARLY] and FLOW_HOME set

proc stop {text} {
    puts "ERROR eco_fix_plan: $text"
    exit 1
}
foreach name {FIX_ODB FIX_SPEF FIX_CORNER FIX_MODE FIX_PLAN FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(FIX_CORNER)
set mode $::env(FIX_MODE)
if {$corner ni {SS FF}} {
    stop "corner $corner is neither SS nor FF"
}

# Margins, ps. This view's extraction reads a few ps from sign-off's own: on
# run r15 sign-off had a scan_shift hold endpoint at -2.5 ps that the flow's
# final parasitics read at +3.2 or better; so an endpoint within 8 ps of hold
# or 10 ps of setup is planned for.
set setup_margin 10.0
set hold_margin 8.0
# Paths between registers read alike here and at sign-off (run r15: the
# same 1.9 ps at FF in rate_a), so there only a miss within 2 ps is planned
set hold_margin_inside 2.0
# Slew: 92% of each pin's limit (sign-off read 336 ps against 320 at a pin
# that the flow had read under the limit after a repair with 15% margin)
set slew_share 0.92

# Liberty of the corner, as scripts/clock/arrivals.tcl reads it
source $project/scripts/clock/corner_libraries.tcl
if {[catch {corner_libraries $::env(FLOW_HOME) $corner} libraries]} {
    stop $libraries
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(FIX_ODB)
read_spef $::env(FIX_SPEF)
set ::env(PROJECT_DIR) $project
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so
# with test_mode held at 1 (it drives every gate's SE) each register behind a
# gate goes unclocked here, while sign-off times them (run r17: sign-off's
# one scan_shift hold miss, at SS, was on such a register, and this view had
# no path to it). The gates' SE pins are held at 0 instead, which leaves
# their enables free, so that the clock passes as it does in shift.
if {$mode eq "scan_shift"} {
    set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
    if {[llength $gate_pins] == 0} {
        stop "no clock gate's SE pin found"
    }
    set_case_analysis 0 $gate_pins
    puts "eco_fix_plan: $corner $mode [llength $gate_pins] clock gates' SE pins held at 0"
}
sta::find_timing -full_update

set plan [open $::env(FIX_PLAN) w]
proc emit {args} {
    puts $::plan [join $args \t]
    puts "eco_fix_plan: $::corner $::mode [join $args { }]"
}
proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}
proc db_inst {name} {
    return [sta::sta_to_db_inst [get_cells $name]]
}
# The instance that drives the net on an instance's pin
proc driver_of {inst_name pin_name} {
    set iterm [[db_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [[$other getInst] getName]
        }
    }
    return ""
}
# Nominal clock arrival at a pin, ps: the mean of the early and late arrival
# of its rising edge, as scripts/clock/arrivals.tcl reads them
# (names are looked up by get_pins, since sta::find_pin misses names with
# bus brackets)
proc nominal_arrival {pin_name} {
    if {[get_pins -quiet $pin_name] ne ""} {
        set pin [get_pins $pin_name]
    } else {
        set pin [sta::get_port_pin_error port [get_ports $pin_name]]
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set best ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![string match "*(clock prop)*" [$path tag]]} {
                continue
            }
            set time [expr {[$path arrival] * 1e12}]
            if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
                set best $time
            }
        }
        $paths finish
        if {$best eq ""} {
            return ""
        }
        lappend times $best
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}
# A path point's arrival in ps (the property is in the timer's user unit, ps)
proc path_time {value} {
    return [expr {double($value)}]
}
# The cell delay of each instance on a path, ps, by its input pin's and its
# output pin's arrival (the path's points); a dict of instance name to delay
proc path_cell_delays {end} {
    set delays {}
    set last_inst ""
    set last_time ""
    foreach point [sta::get_property $end points] {
        set pin [sta::get_property $point pin]
        set time [sta::get_property $point arrival]
        if {[$pin is_top_level_port]} {
            set last_inst ""
            continue
        }
        set inst [get_full_name [$pin instance]]
        if {$inst eq $last_inst && [sta::get_property $pin direction] eq "output"} {
            dict set delays $inst [expr {[path_time $time] - [path_time $last_time]}]
        }
        set last_inst $inst
        set last_time $time
    }
    return $delays
}
# The one buffer that a port's net drives, when it stands more than 30 um
# from the pin (run r22: m2s_req_ready's pin on the east edge and its input
# buffer 141 um away beside its loads, 104.6 ps on the port's net at SS on a
# path 7.8 ps short with every cell SLVT). Returns {name distance} or "".
proc far_pin_buffer {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return ""
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
        return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [[lindex $loads 0] getMTerm] ne [[$inst getMaster] findMTerm A]} {
        return ""
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set cell [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) - ([$cell xMin] + [$cell xMax]))
                         + abs(([$box yMin] + [$box yMax]) - ([$cell yMin] + [$cell yMax]))) / (2.0 * $dbu)}]
    if {$distance <= 30.0} {
        return ""
    }
    return [list [$inst getName] [format %.1f $distance]]
}
# The delay from the path's first point (a port) to its second, ps
proc first_hop {end} {
    set points [sta::get_property $end points]
    return [format %.1f [expr {[path_time [sta::get_property [lindex $points 1] arrival]] - [path_time [sta::get_property [lindex $points 0] arrival]]}]]
}
# A hold buffer (named hold* by the resizer's hold repair) inside a path from
# a port: not driven by the port itself and driving one pin, which is not a
# port; the one with the smallest delay of at least 20 ps (the gain that a
# setup miss within the margin needs), else the slowest. Returns
# {name delay} or "".
proc hold_buffer_on {end} {
    set best ""
    dict for {inst delay} [path_cell_delays $end] {
        if {![string match hold* $inst]} {
            continue
        }
        set db [db_inst $inst]
        set input [[$db findITerm A] getNet]
        set output [[$db findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]
            || [llength [$output getITerms]] != 2} {
            continue
        }
        if {$best eq ""
            || ([lindex $best 1] < 20.0 && $delay > [lindex $best 1])
            || ($delay >= 20.0 && $delay < [lindex $best 1])} {
            set best [list $inst [format %.1f $delay]]
        }
    }
    return $best
}

if {$corner eq "SS" && $mode ne "scan_shift"} {
    # Setup misses within the margin, by the register that launches them
    # (a later search frees the path ends of this one, so they are read first)
    set misses {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max [expr {$setup_margin * [sta::time_sta_ui 1e-12]}]] {
        set pin [sta::get_property $end startpoint]
        set port [$pin is_top_level_port]
        set buffer ""
        set hop ""
        if {$port} {
            set buffer [hold_buffer_on $end]
            set hop [first_hop $end]
        }
        lappend misses [list [get_full_name $pin] $port [expr {$port ? "" : [get_full_name [$pin instance]]}] [$end slack] \
                            [get_full_name [sta::get_property $end endpoint]] $buffer $hop]
    }
    set seen {}
    foreach miss $misses {
        lassign $miss pin_name port inst slack end_name buffer hop
        if {$port} {
            if {$buffer eq ""} {
                set far [far_pin_buffer $pin_name]
                if {$far eq ""} {
                    emit note "setup [ps $slack] ps from port $pin_name, no hold buffer inside the path and no far pin buffer; left"
                } elseif {![dict exists $seen $pin_name]} {
                    dict set seen $pin_name 1
                    emit pin_buffer $pin_name [lindex $far 0] [lindex $far 1] [ps $slack] $hop
                }
            } else {
                emit unhold $end_name [lindex $buffer 0] [ps $slack] [lindex $buffer 1]
            }
            continue
        }
        if {[dict exists $seen $inst]} {
            continue
        }
        dict set seen $inst 1
        set stage [driver_of $inst CLK]
        if {![string match clk_ll_stage_* $stage]} {
            emit note "setup [ps $slack] ps from $inst, clocked by '$stage', not a leaf stage; left"
            continue
        }
        set into [sta::find_timing_paths -path_delay max -to [get_cells $inst] -group_path_count 1 -endpoint_path_count 1]
        set into [expr {[llength $into] ? [ps [[lindex $into 0] slack]] : "none"}]
        set delay [format %.1f [expr {[nominal_arrival $stage/Y] - [nominal_arrival $stage/A]}]]
        emit early $inst $stage [ps $slack] $into $delay
    }

    # Late stage buffers. Sign-off's port skew limit is 5% of the rate-A
    # period (44.4 ps) from the mean of the port registers, and the clock
    # scripts' skew limit is 80 ps. On run r22 every clk_ll sink more than
    # 36 ps after the mean of all sinks (406 of 26,758) hung on one of 34
    # leaf stage buffers (BUFx4, 49.2 ps at SS to 13 flops, where the gates
    # beside them took 29 to 30 ps), and sign-off's port skew miss was one of
    # them (u_rx/u_frontend/r1_flit[285], 46.1 ps after the port registers'
    # mean, which was the mean of all sinks within 0.1 ps).
    set sum 0.0
    set count 0
    set stage_latest {}
    foreach pin [all_registers -clock clk_ll -clock_pins] {
        set name [get_full_name $pin]
        set time [nominal_arrival $name]
        if {$time eq ""} {
            continue
        }
        set sum [expr {$sum + $time}]
        incr count
        set stage [driver_of [get_full_name [$pin instance]] [get_name $pin]]
        if {[string match clk_ll_stage_* $stage]
            && (![dict exists $stage_latest $stage] || [dict get $stage_latest $stage] < $time)} {
            dict set stage_latest $stage $time
        }
    }
    if {$count == 0} {
        stop "no clock arrival at any clk_ll register"
    }
    set mean [expr {$sum / $count}]
    dict for {stage time} $stage_latest {
        if {$time > $mean + 30.0 && [string match BUFx4* [[[db_inst $stage] getMaster] getName]]} {
            emit stage_up $stage [format %.1f $time] [format %.1f $mean]
        }
    }

    # Slew: the timer's report at the tighter limit
    set_max_transition [expr {320.0 * $slew_share}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set listing [sta::redirect_string_end]
    set driven {}
    foreach line [split $listing \n] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $line -> name limit slew slack]} {
            continue
        }
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            stop "the slew report names $name, neither a pin nor a port"
        }
        if {$net eq ""} {
            stop "$name has no net"
        }
        set net_name [get_full_name $net]
        if {[get_pins -quiet $name] ne "" && [sta::is_clock [get_pins $name]]} {
            emit note "slew $slew ps at $name on a clock net, left"
            continue
        }
        if {![dict exists $driven $net_name] || [dict get $driven $net_name] < $slew} {
            dict set driven $net_name $slew
        }
    }
    dict for {net_name slew} $driven {
        emit drive $net_name $slew
    }
} else {
    # Hold endpoints within the margin
    set misses {}
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max [expr {$hold_margin * [sta::time_sta_ui 1e-12]}]] {
        set start [sta::get_property $end startpoint]
        lappend misses [list [get_full_name [sta::get_property $end endpoint]] [ps [$end slack]] \
                           [get_full_name $start] [$start is_top_level_port]]
    }
    foreach miss $misses {
        lassign $miss end slack start from_port
        if {$from_port || $slack < $hold_margin_inside} {
            emit hold $end $slack $start
        }
    }
    # Hold of the registers that the SS plan clocks earlier: every path that
    # such a register launches
    if {[info exists ::env(FIX_EARLY)] && $::env(FIX_EARLY) ne ""} {
        set early [open $::env(FIX_EARLY)]
        set lines [split [read $early] \n]
        close $early
        foreach line $lines {
            lassign [split $line \t] action reg stage
            if {$action eq "pin_buffer"} {
                # The worst hold slack from the port whose pin buffer the SS
                # plan would move beside the pin
                set ends [sta::find_timing_paths -path_delay min -from [get_ports $reg] -group_path_count 1 -endpoint_path_count 1]
                emit pin_hold $reg [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "none"}]
                continue
            }
            if {$action eq "unhold"} {
                # The hold slack here at the endpoint whose setup path the
                # SS plan would take a hold buffer out of, and that buffer's
                # delay on the hold path ("none" when it is not on it)
                lassign [split $line \t] - end_name buffer
                set ends [sta::find_timing_paths -path_delay min -to [get_pins $end_name] -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    emit hold_at $end_name $buffer none none
                    continue
                }
                set end [lindex $ends 0]
                set delays [path_cell_delays $end]
                emit hold_at $end_name $buffer [ps [$end slack]] \
                    [expr {[dict exists $delays $buffer] ? [format %.1f [dict get $delays $buffer]] : "none"}]
                continue
            }
            if {$action ne "early"} {
                continue
            }
            set delay [format %.1f [expr {[nominal_arrival $stage/Y] - [nominal_arrival $stage/A]}]]
            # A scan input that would lose its margin gets a delay cell of
            # its own (its setup has room: run r17's four hold-limited
            # select copies were each limited by the next flop's SI); the
            # worst of the other endpoints decides
            set slack none
            foreach end [sta::find_timing_paths -path_delay min -from [get_cells $reg] -group_path_count 50 \
                             -endpoint_path_count 1] {
                set pin [sta::get_property $end endpoint]
                set end_slack [ps [$end slack]]
                if {![$pin is_top_level_port] && [get_name $pin] eq "SI"} {
                    if {$end_slack - $delay < $hold_margin} {
                        emit hold_si $reg [get_full_name $pin] $end_slack $delay
                    }
                    continue
                }
                if {$slack eq "none" || $end_slack < $slack} {
                    set slack $end_slack
                }
            }
            emit hold_from $reg $slack $delay
        }
    }
}
close $plan
