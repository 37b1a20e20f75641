# Steatite-LL hand-off: a mode's committed SDC, written out flat, with what the
# check and the clock folding need from it

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/slacks.tcl

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_FLAT_SDC)

# Crossings between each generated clock and the clock at its source port.
# Folded onto the pins the two are one clock, so fold_clocks.py states their
# exceptions by these registers and ports instead.
proc crossing_object {pin} {
    if {[$pin is_top_level_port]} {
        return "port [get_full_name $pin]"
    }
    return "pin [get_full_name $pin]"
}

set stream [open $::env(HANDOFF_CROSSINGS) w]
set flat [open $::env(HANDOFF_FLAT_SDC)]
foreach line [split [read $flat] \n] {
    if {![regexp {^create_generated_clock -name (\S+) -source \[get_ports \{([^\}]+)\}\]} $line -> generated port]} continue
    set source {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated] && [get_full_name [get_ports $port]] in [lmap pin [get_property $clock sources] {get_full_name $pin}]} {
            set source [get_name $clock]
        }
    }
    foreach {from to} [list $generated $source $source $generated] {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint]
        if {[llength $paths] >= 100000} {
            error "more than 100000 paths from $from to $to"
        }
        set ends {}
        foreach path $paths {
            set start [get_property $path startpoint]
            if {![$start is_top_level_port]} {
                set start "cell [get_full_name [$start instance]]"
            } else {
                set start "port [get_full_name $start]"
            }
            dict set ends "start $start" {}
            dict set ends "end [crossing_object [$path pin]]" {}
        }
        puts $stream "$from\t$to\tpaths\t[llength $paths]"
        foreach key [dict keys $ends] {
            puts $stream "$from\t$to\t[join $key \t]"
        }
        puts "crossing $from to $to: [llength $paths] paths, [dict size $ends] registers and ports"
    }
}
close $flat
close $stream

# OpenSTA credits the common clock path up to a generated clock's root to the
# paths from its input ports, and a clock at the pins has no such root. The
# check allows those paths at most this credit (ps), as read from the worst one.
set stream [open $::env(HANDOFF_CREDITS) w]
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set path $::env(HANDOFF_CREDITS).[get_name $clock].rpt
    report_checks -from [all_inputs] -to [get_clocks [get_name $clock]] -path_delay max \
        -format full_clock_expanded -digits 2 > $path
    set stream_report [open $path]
    set report [read $stream_report]
    close $stream_report
    if {![regexp {\n\s+([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $report -> credit]} {
        puts $report
        error "no reconvergence credit in the worst input path of [get_name $clock]"
    }
    puts $stream "[get_name $clock]\t$credit"
    puts "reconvergence credit of [get_name $clock] on its input paths: $credit ps"
}
close $stream

# Slacks of the committed constraints, which the hand-off SDC must reproduce
puts "[write_endpoint_slacks $::env(HANDOFF_FLAT_SLACKS)] endpoint slacks of the committed $::env(HANDOFF_MODE) SDC"
