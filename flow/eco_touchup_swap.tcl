# Touch-up by flavour swaps on the fix stage's database: one corner and one
# mode a session (flow/flow.mk, stage touchup)
#
# The fix stage plans on the swapped database and then routes the whole block
# again, which moves what it planned from (run r19: a scan_shift hold endpoint
# at FF went from above the 8 ps margin to -0.25 ps at sign-off). The view and
# the plan here are flow/eco_fix_plan.tcl's: this script sets its FIX_*
# settings and sources it, so the plan is made on this session's input and
# then acted on in the same view. Every 'hold' line of the plan (an endpoint
# within the hold margin: 8 ps on a path from a port, 2 ps between registers)
# has the cells on its worst hold path made one flavour slower (SLVT to LVT,
# LVT to RVT), from the endpoint back as far as each cell drives that path
# alone (one load on its output net), so that no other endpoint's timing
# changes; then the parasitics are read again and the endpoint once more,
# three rounds at most. No cell moves and no wire changes.
#
# The plan's other lines are reported and left. 'drive' lines (slow nets)
# would need new cells and wires: on run r19's fixed database, delay cells at
# the hold endpoints and twin buffers on the two slow nets, routed on the
# changed nets only, left 65 router markers, and the twins alone 27, which the
# router's rounds kept both times (runs/run-r20.rst). 'early', 'unhold' and
# 'pin_buffer' lines (setup within the margin) are left to the flavour swap
# after the stage, and 'stage_up' lines (late clock stages) are reported.
#
# With TOUCHUP_SPEEDUP=1 the session first moves the paths within the setup
# margin to SLVT (see below: the SS scan_shift session).
#
# With TOUCHUP_SETUP_PLANS naming earlier sessions' plans, the session (SS,
# rate_a) reads the setup slack of every hold endpoint in them and stops if
# one misses.
#
#   openroad -exit flow/eco_touchup_swap.tcl, with TOUCHUP_IN TOUCHUP_OUT
#   TOUCHUP_SPEF TOUCHUP_CORNER TOUCHUP_MODE TOUCHUP_PLAN FLOW_HOME set
#   [TOUCHUP_SETUP_PLANS] [TOUCHUP_SPEEDUP]

foreach name {TOUCHUP_IN TOUCHUP_OUT TOUCHUP_SPEF TOUCHUP_CORNER TOUCHUP_MODE TOUCHUP_PLAN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR eco_touchup_swap: $name is not set"
        exit 1
    }
}
set ::env(FIX_ODB) $::env(TOUCHUP_IN)
set ::env(FIX_SPEF) $::env(TOUCHUP_SPEF)
set ::env(FIX_CORNER) $::env(TOUCHUP_CORNER)
set ::env(FIX_MODE) $::env(TOUCHUP_MODE)
set ::env(FIX_PLAN) $::env(TOUCHUP_PLAN)
set ::env(FIX_EARLY) ""
source [file join [file dirname [file normalize [info script]]] eco_fix_plan.tcl]

set block [ord::get_db_block]
set label "$corner $mode"

# The plan's hold lines: the worst planned slack of each endpoint and whether
# its path starts at a port
set holds {}
set channel [open $::env(TOUCHUP_PLAN)]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        hold {
            lassign $fields - pin slack start
            dict set holds $pin [expr {[get_ports -quiet $start] ne ""}]
        }
        drive - early - unhold - pin_buffer - stage_up - note {
            puts "eco_touchup_swap: $label left: [join $fields { }]"
        }
        "" {}
        default {
            stop "unknown plan line: $line"
        }
    }
}
close $channel

proc flavour_of {master} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
        return [list $stem $vt]
    }
    return {}
}
# Loads on a database instance's output net (pins and ports), or -1
proc output_loads {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return -1
            }
            return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    return -1
}
# Worst hold slack at a pin, ps, and the database instances on that path from
# the endpoint back while each drives one load ("" slack without a path)
proc hold_path {pin_name} {
    set ends [sta::find_timing_paths -path_delay min -to [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return [list "" {}]
    }
    set end [lindex $ends 0]
    # The path's pins, endpoint first (the timer lists them so; checked by
    # name, and turned round otherwise); ports have no cell
    set pins [[$end path] pins]
    set end_name [get_full_name [sta::get_property $end endpoint]]
    if {[get_full_name [lindex $pins 0]] ne $end_name} {
        set pins [lreverse $pins]
    }
    if {[get_full_name [lindex $pins 0]] ne $end_name} {
        stop "the hold path to $pin_name does not end at it"
    }
    set end_cell [get_full_name [get_cells -of_objects [lindex $pins 0]]]
    set chain {}
    set seen [dict create $end_cell 1]
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[dict exists $seen [get_full_name $cell]]} {
            continue
        }
        dict set seen [get_full_name $cell] 1
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isSequential] || [output_loads $inst] != 1} {
            break
        }
        lappend chain $inst
    }
    return [list [expr {[$end slack] * 1e12}] $chain]
}

# With TOUCHUP_SPEEDUP=1 (the SS scan_shift session, which runs first), setup
# ahead of hold: every endpoint within the plan's setup margin has the cells
# on its worst path (registers, clock gates and the clock network left alone)
# moved to SLVT, three rounds at most. Setup in scan_shift is bounded only on
# the asynchronous inputs' paths (one rate-A period), which no earlier stage
# times, since the flow SDC holds test_mode at 0 (run r21: rst_ll_n through
# the reset synchronizers' scan bypass and the link layer's reset tree, -40.5
# ps at SS in sign-off). A swapped cell on the path of an endpoint whose hold
# fails here after the swap and did not before is taken back; the hold
# sessions after this one (FF scan_shift, FF rate_a) read the result.
proc setup_ends {margin} {
    return [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {$margin * [sta::time_sta_ui 1e-12]}]]
}
proc hold_failures {} {
    set result [dict create]
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max -1e-13] {
        set cells {}
        foreach pin [[$end path] pins] {
            if {![$pin is_top_level_port]} {
                lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            }
        }
        dict set result [get_full_name [sta::get_property $end endpoint]] [list [$end slack] $cells]
    }
    return $result
}
proc worst_setup {} {
    set ends [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
    return [expr {[llength $ends] ? [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]] : "none"}]
}
if {[info exists ::env(TOUCHUP_SPEEDUP)] && $::env(TOUCHUP_SPEEDUP) eq "1"} {
    set faster 0
    set taken_back 0
    set setup_before [worst_setup]
    set count_before [llength [setup_ends 0]]
    for {set round 1} {$round <= 3} {incr round} {
        set ends [setup_ends $setup_margin]
        set batch [dict create]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set master [[$inst getMaster] getName]
                set parts [flavour_of $master]
                if {$parts eq "" || [lindex $parts 1] eq "SL" || [[$inst getMaster] isSequential]
                    || [string match ICG* $master] || [dict exists $batch $inst]} {
                    continue
                }
                set on_clock 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set on_clock 1
                    }
                }
                if {!$on_clock} {
                    dict set batch $inst [list $master [lindex $parts 0]SL]
                }
            }
        }
        puts "eco_touchup_swap: $label setup round $round: [llength $ends] endpoints within $setup_margin ps, [dict size $batch] cells to SLVT"
        if {![dict size $batch]} {
            break
        }
        set holds_before [hold_failures]
        dict for {inst pair} $batch {
            set master [[ord::get_db] findMaster [lindex $pair 1]]
            if {$master eq "NULL"} {
                stop "no master [lindex $pair 1]"
            }
            puts "eco_touchup_swap: $label setup round $round: [$inst getName] [lindex $pair 0] to [lindex $pair 1]"
            $inst swapMaster $master
        }
        read_spef $::env(TOUCHUP_SPEF)
        set undo [dict create]
        dict for {end info} [hold_failures] {
            lassign $info slack cells
            if {[dict exists $holds_before $end] && $slack >= [lindex [dict get $holds_before $end] 0] - 1e-13} {
                continue
            }
            foreach inst $cells {
                if {[dict exists $batch $inst]} {
                    dict set undo $inst [dict get $batch $inst]
                }
            }
        }
        dict for {inst pair} $undo {
            puts "eco_touchup_swap: $label setup round $round: [$inst getName] back to [lindex $pair 0] (a hold miss)"
            $inst swapMaster [[ord::get_db] findMaster [lindex $pair 0]]
        }
        if {[dict size $undo]} {
            read_spef $::env(TOUCHUP_SPEF)
        }
        incr faster [expr {[dict size $batch] - [dict size $undo]}]
        incr taken_back [dict size $undo]
        if {[dict size $undo] == [dict size $batch]} {
            break
        }
    }
    puts "eco_touchup_swap: $label setup $setup_before ps on $count_before failing endpoints before, [worst_setup] ps on [llength [setup_ends 0]] after; $faster cells to SLVT, $taken_back taken back"
}

set slower [dict create SL L L R]
set swapped 0
set first {}
for {set round 1} {$round <= 3} {incr round} {
    set batch {}
    dict for {pin_name from_port} $holds {
        set margin [expr {$from_port ? $hold_margin : $hold_margin_inside}]
        lassign [hold_path $pin_name] slack chain
        if {$slack eq ""} {
            stop "no hold path to the planned endpoint $pin_name"
        }
        if {![dict exists $first $pin_name]} {
            dict set first $pin_name $slack
        }
        if {$slack >= $margin} {
            continue
        }
        set found 0
        foreach inst $chain {
            set master [[$inst getMaster] getName]
            set parts [flavour_of $master]
            if {$parts eq "" || [lindex $parts 1] eq "R" || [string match ICG* $master] || [dict exists $batch $inst]} {
                continue
            }
            dict set batch $inst [lindex $parts 0][dict get $slower [lindex $parts 1]]
            set found 1
        }
        if {!$found} {
            puts "eco_touchup_swap: $label round $round: $pin_name at [format %.1f $slack] ps, no cell left to slow"
        }
    }
    if {![dict size $batch]} {
        break
    }
    dict for {inst target} $batch {
        set master [[ord::get_db] findMaster $target]
        if {$master eq "NULL"} {
            stop "no master $target"
        }
        puts "eco_touchup_swap: $label round $round: [$inst getName] [[$inst getMaster] getName] to $target"
        $inst swapMaster $master
    }
    incr swapped [dict size $batch]
    # A swap drops the parasitics of the nets on the cell's pins (see
    # flow/eco_swap.tcl); the wires are unchanged, so the same file serves
    read_spef $::env(TOUCHUP_SPEF)
}
set short 0
dict for {pin_name from_port} $holds {
    lassign [hold_path $pin_name] slack chain
    set margin [expr {$from_port ? $hold_margin : $hold_margin_inside}]
    puts [format "eco_touchup_swap: %s hold %s %.1f ps before, %.1f ps after (margin %.1f)" $label $pin_name \
              [dict get $first $pin_name] $slack $margin]
    if {$slack < $margin} {
        incr short
    }
}
puts "eco_touchup_swap: $label $swapped cells one flavour slower, [dict size $holds] endpoints planned, $short still within the margin"

# Setup at the endpoints that earlier sessions made slower
if {[info exists ::env(TOUCHUP_SETUP_PLANS)] && $::env(TOUCHUP_SETUP_PLANS) ne ""} {
    foreach file $::env(TOUCHUP_SETUP_PLANS) {
        set channel [open $file]
        foreach line [split [read $channel] \n] {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "hold"} {
                continue
            }
            set pin_name [lindex $fields 1]
            set ends [sta::find_timing_paths -path_delay max -to [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                puts "eco_touchup_swap: $label setup at $pin_name: no path"
                continue
            }
            set slack [expr {[[lindex $ends 0] slack] * 1e12}]
            puts [format "eco_touchup_swap: %s setup at %s %.1f ps" $label $pin_name $slack]
            if {$slack < 0} {
                stop "setup misses at $pin_name ([format %.1f $slack] ps) after the hold swaps"
            }
        }
        close $channel
    }
}
write_db $::env(TOUCHUP_OUT)
