# Clock arrival at every register and macro clock pin, one corner and one mode a session

proc stop {text} {
    puts "ERROR arrivals: $text"
    exit 1
}

foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_MODE CLOCK_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set project [file normalize [file join [file dirname [info script]] .. ..]]
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sdc [file join $project constraints $mode.sdc]
set started [clock seconds]

if {$corner ni {SS TT FF}} {
    stop "corner $corner is none of SS TT FF"
}
foreach file [list $::env(CLOCK_ODB) $sdc] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}

# Liberty of the corner (scripts/clock/corner_libraries.tcl)
source [file join [file dirname [info script]] corner_libraries.tcl]
if {[catch {corner_libraries $::env(FLOW_HOME) $corner} libraries]} {
    stop $libraries
}
foreach library $libraries {
    read_liberty $library
}

read_db $::env(CLOCK_ODB)

# Parasitics
# A SPEF is read ahead of the SDC. Without one, wires are estimated from the
# placement once the clocks exist, with clock nets on M5 as the flow assumes.
if {$spef ne ""} {
    if {![file exists $spef]} {
        stop "$spef does not exist"
    }
    read_spef $spef
    set parasitics "SPEF $spef"
}

set ::env(PROJECT_DIR) $project
set ::clock_tree_built 1
read_sdc $sdc

if {$spef eq ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (estimate_parasitics -placement, clock wires as M5)"
}

# Path iterators read what the last search left, so search the whole graph now.
sta::find_timing -full_update

# Clock nets that a SPEF leaves out
# Unloaded outputs (the tree's dummy loads, unread ports) are no concern, but
# a loaded net in the clock network without parasitics would read too early.
set unannotated_text ""
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]} {
        stop "report_parasitic_annotation gave no count"
    }
    set clock_drivers {}
    foreach line [split $listing \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                stop "unannotated driver $name is neither a pin nor a port"
            }
            set pin [sta::get_port_pin_error port $port]
        }
        if {![sta::is_clock $pin]} {
            continue
        }
        set pins [$pin connected_pin_iterator]
        set loaded 0
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                set loaded 1
            }
        }
        $pins finish
        if {$loaded} {
            lappend clock_drivers $name
        }
    }
    set unannotated_text "$unannotated [llength $clock_drivers] [lrange $clock_drivers 0 4]"
}

foreach name {clk_ll clk_fab} {
    set found [get_clocks -quiet $name]
    if {$found eq ""} {
        stop "$sdc defines no clock $name"
    }
    if {![get_property $found is_propagated]} {
        stop "$name is not propagated after the SDC with ::clock_tree_built set"
    }
}

# Master of clk_ll
# The timer tags the master's port with a generated-clock source path.
proc carries_generated_source {port} {
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    set found 0
    foreach side {min max} {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                if {[string match "*(genclk)*-to {clk_ll}*" [[$paths next] tag]]} {
                    set found 1
                }
            }
            $paths finish
        }
    }
    return $found
}
set masters {}
foreach port {clk_ra clk_rb} {
    if {[carries_generated_source $port]} {
        lappend masters $port
    }
}

# Arrivals at a vertex
# {clock {early late}} in ps for one edge at the pin, counted from that
# clock's own source edge, so that an inverted tree still reads right.
proc arrivals {vertex edge} {
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock mark kind]} {
                continue
            }
            if {$kind ne "prop"} {
                stop "$clock reaches [sta::get_full_name [$vertex pin]] as an ideal clock"
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
            set index [expr {$side eq "min" ? 0 : 1}]
            if {![dict exists $found $clock]} {
                dict set found $clock [list {} {}]
            }
            set pair [dict get $found $clock]
            set old [lindex $pair $index]
            if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
                dict set found $clock [lreplace $pair $index $index $time]
            }
        }
        $paths finish
    }
    return $found
}

# The edge that clocks the register: that of its clock-to-output arc
proc active_edge {vertex} {
    set edges [$vertex out_edge_iterator]
    set active ""
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Sinks
set table [open $::env(CLOCK_TABLE).new w]
puts $table "# corner $corner"
puts $table "# mode $mode"
puts $table "# database [file normalize $::env(CLOCK_ODB)]"
puts $table "# parasitics $parasitics"
puts $table "# master [join $masters ,]"
if {$unannotated_text ne ""} {
    puts $table "# unannotated $unannotated_text"
}
puts $table "# columns clock pin kind master early_ps late_ps"

# Input net of each clock port
# The timer puts the SDC's driving cell on the edge from the port to its
# loads, so the port itself reads 0. The latest load shows what the driver
# and the input wire take.
foreach port {clk_ra clk_rb clk_fab} {
    set latest {}
    set pins [[sta::get_port_pin_error port [get_ports $port]] connected_pin_iterator]
    while {[$pins has_next]} {
        set load [$pins next]
        if {![$load is_load]} {
            continue
        }
        set found [arrivals [lindex [$load vertices] 0] rise]
        if {[dict exists $found $port] && ($latest eq "" || [lindex [dict get $found $port] 1] > [lindex $latest 1])} {
            set latest [dict get $found $port]
        }
    }
    $pins finish
    if {$latest eq ""} {
        stop "$port reaches no load with its own clock"
    }
    puts $table [format "# pin %s %.2f %.2f" $port {*}$latest]
}

set root [lindex [[get_pins u_clock_mux/u_test_mux_ll/Y] vertices] 0]
dict for {clock pair} [arrivals $root rise] {
    if {$clock eq "clk_ll"} {
        puts $table [format "# root %s %.2f %.2f" [sta::get_full_name [$root pin]] {*}$pair]
    }
}

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

set counts [dict create]
foreach pin [all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set instance [sta::Pin_instance $pin]
    set cell [get_property $instance ref_name]
    set kind [expr {$cell in $macro_masters ? "macro" : "flop"}]
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} {
        stop "$name has no clock-to-output arc"
    }
    set found [arrivals $vertex $edge]
    if {![dict size $found]} {
        puts $table "none\t$name\t$kind\t$cell\t-\t-"
        dict incr counts none
        continue
    }
    dict for {clock pair} $found {
        lassign $pair early late
        if {$early eq "" || $late eq ""} {
            stop "$clock at $name has only one of its early and late arrivals"
        }
        puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $clock $name $kind $cell $early $late]
        dict incr counts $clock
    }
}
puts $table "# seconds [expr {[clock seconds] - $started}]"
puts $table "# end"
close $table
file rename -force $::env(CLOCK_TABLE).new $::env(CLOCK_TABLE)
puts "arrivals: $corner $mode, sinks by clock: $counts, [expr {[clock seconds] - $started}] s"
