# clk_ll insertion delay from the rate pin, per corner and mode, and the two modes' match
#
#   tclsh scripts/clock/insertion.tcl TABLES "SS TT FF" "rate_a rate_b"

source [file join [file dirname [info script]] tables.tcl]

# Limits of the specification, section Insertion budget
set insertion_limit 350.0
set mode_limit 20.0
set rate_pins {rate_a clk_ra rate_b clk_rb}

if {[llength $argv] != 3} {
    puts "usage: tclsh insertion.tcl TABLES CORNERS MODES"
    exit 2
}
lassign $argv folder corners modes

proc ps {value} {
    return [format %.1f $value]
}

puts "clk_ll insertion from the rate pin, ps, nominal (mean of early and late arrival)"
puts "(input: arrival at the pin through the SDC's driving cell, which is taken off every figure; late max: with the late derate;"
puts " root: to u_clock_mux/u_test_mux_ll/Y)"
puts [format "%-6s %-7s %-6s %6s %6s %7s %7s %7s %9s %7s %15s  %s" corner mode pin input sinks min mean max "late max" root macros "latest sink"]

set results [dict create]
foreach corner $corners {
    foreach mode $modes {
        set label "$corner $mode"
        if {![dict exists $rate_pins $mode]} {
            rule 0 "insertion $label: no rate pin is known for mode $mode"
            continue
        }
        set pin [dict get $rate_pins $mode]
        if {[catch {read_table [table_path $folder $corner $mode]} table]} {
            rule 0 "insertion $label: $table"
            continue
        }
        if {[dict get $table corner] ne $corner || [dict get $table mode] ne $mode} {
            rule 0 "insertion $label: the table holds [dict get $table corner] [dict get $table mode]"
            continue
        }
        set problems [sink_problems $table]
        rule [expr {![llength $problems]}] "sinks $label: [llength $problems] problems[expr {[llength $problems] ? ", [join [lrange $problems 0 4] {; }]" : ""}]"
        if {[dict get $table master] ne $pin} {
            rule 0 "insertion $label: clk_ll is generated from '[dict get $table master]', not $pin"
            continue
        }

        if {![dict exists [dict get $table pins] $pin]} {
            rule 0 "insertion $label: the table gives no arrival at $pin"
            continue
        }

        lassign [dict get $table pins $pin] pin_early pin_late
        set pin_time [expr {($pin_early + $pin_late) / 2.0}]
        # Insertion counts from the pin: the outside driver's own delay is the
        # top level's, and is taken off every arrival here
        set sinks [lmap sink [sinks_of $table clk_ll] {
            lassign $sink sink_pin kind time late
            list $sink_pin $kind [expr {$time - $pin_time}] [expr {$late - $pin_late}]
        }]
        if {![llength $sinks]} {
            rule 0 "insertion $label: clk_ll reaches no sink"
            continue
        }
        set times [lmap sink $sinks {lindex $sink 2}]
        set lates [lmap sink $sinks {lindex $sink 3}]
        set latest [lindex [lsort -real -decreasing -index 2 $sinks] 0]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [lindex $latest 2]
        set root_text -
        if {[llength [dict get $table root]] == 3} {
            lassign [dict get $table root] root_pin root_early root_late
            set root_text [ps [expr {($root_early + $root_late) / 2.0 - $pin_time}]]
        }
        set macro_times {}
        foreach sink $sinks {
            if {[lindex $sink 1] eq "macro"} {
                lappend macro_times [lindex $sink 2]
            }
        }
        set macro_text -
        if {[llength $macro_times]} {
            set macro_text "[ps [tcl::mathfunc::min {*}$macro_times]] to [ps [tcl::mathfunc::max {*}$macro_times]]"
        }
        puts [format "%-6s %-7s %-6s %6s %6d %7s %7s %7s %9s %7s %15s  %s (%s)" $corner $mode $pin [ps $pin_time] [llength $sinks] \
            [ps $low] [ps $mean] [ps $high] [ps [tcl::mathfunc::max {*}$lates]] $root_text $macro_text [lindex $latest 0] [lindex $latest 1]]
        dict set results $corner $mode [dict create max $high sinks [lsort [lmap sink $sinks {lindex $sink 0}]] \
            latest [lindex $latest 0]]
        lappend ::notes "parasitics [dict get $table parasitics]"
    }
}

# Limits
dict for {corner by_mode} $results {
    dict for {mode figures} $by_mode {
        set high [dict get $figures max]
        rule [expr {$high <= $insertion_limit}] \
            "insertion $corner $mode: [ps $high] ps at [dict get $figures latest], at most [ps $insertion_limit]"
    }
}
foreach corner $corners {
    if {[llength $modes] < 2} {
        break
    }
    set present [expr {[dict exists $results $corner] ? [dict keys [dict get $results $corner]] : {}}]
    if {[llength $present] != [llength $modes]} {
        rule 0 "modes $corner: only [llength $present] of the modes $modes were measured"
        continue
    }
    set first [lindex $modes 0]
    set reference [dict get $results $corner $first]
    foreach mode [lrange $modes 1 end] {
        set figures [dict get $results $corner $mode]
        set same [expr {[dict get $figures sinks] eq [dict get $reference sinks]}]
        rule $same "sinks $corner: $first and $mode clock [llength [dict get $reference sinks]] and [llength [dict get $figures sinks]] sinks[expr {$same ? ", the same pins" : ", not the same pins"}]"
        set apart [expr {abs([dict get $figures max] - [dict get $reference max])}]
        rule [expr {$apart <= $mode_limit}] \
            "modes $corner: $first [ps [dict get $reference max]], $mode [ps [dict get $figures max]], [ps $apart] ps apart, at most [ps $mode_limit]"
    }
}

finish insertion
