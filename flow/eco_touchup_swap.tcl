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
# router's rounds kept both times (runs/run-r20.rst). 'early' and 'unhold'
# lines (setup within the margin) are left to the flavour swap after the stage.
#
# With TOUCHUP_SETUP_PLANS naming earlier sessions' plans, the session (SS,
# rate_a) reads the setup slack of every hold endpoint in them and stops if
# one misses.
#
#   openroad -exit flow/eco_touchup_swap.tcl, with TOUCHUP_IN TOUCHUP_OUT
#   TOUCHUP_SPEF TOUCHUP_CORNER TOUCHUP_MODE TOUCHUP_PLAN FLOW_HOME set
#   [TOUCHUP_SETUP_PLANS]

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
        drive - early - unhold - note {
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
