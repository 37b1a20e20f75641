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
if {$corner eq "SS" && $mode ne "scan_shift"} {
    # Setup misses within the margin, by the register that launches them
    # (a later search frees the path ends of this one, so they are read first)
    set misses {}
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                     -slack_max [expr {$setup_margin * [sta::time_sta_ui 1e-12]}]] {
        set pin [sta::get_property $end startpoint]
        set port [$pin is_top_level_port]
        lappend misses [list [get_full_name $pin] $port [expr {$port ? "" : [get_full_name [$pin instance]]}] [$end slack]]
    }
    set seen {}
    foreach miss $misses {
        lassign $miss pin_name port inst slack
        if {$port} {
            emit note "setup [ps $slack] ps from port $pin_name, left"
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
