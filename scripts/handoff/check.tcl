# Steatite-LL hand-off: read every view back and time the netlist with each mode's SDC

set views $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set failures 0
proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Kit and netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/slacks.tcl
read_verilog $views/steatite_ll.v
link_design steatite_ll
set ports [get_ports *]
puts "netlist: [llength $ports] ports, [llength [get_cells *]] instances"

# Parasitics on every loaded net. A driver without a net or without a load (the
# open outputs of the tree's load cells, unused input bits) has nothing to annotate.
read_spef $views/steatite_ll_typical.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial 0
if {![regexp {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
        [string trim $annotation]\n -> count names partial partial_names]
    || $count != [llength [set unannotated [regexp -all -inline {\S+} $names]]]} {
    fail "can't read the parasitic annotation report"
}
if {$partial != 0} {
    fail "SPEF leaves $partial drivers partially annotated, [lrange [string trim $partial_names] 0 4]"
}
set unloaded(open) 0
set unloaded(no_load) 0
set loaded {}
foreach name $unannotated {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [sta::get_port_pin [get_ports $name]]
    }
    set net [$driver net]
    if {$net in {NULL {}}} {
        incr unloaded(open)
        continue
    }
    set connected 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        $pins next
        incr connected
    }
    $pins finish
    if {$connected == 1} {
        incr unloaded(no_load)
    } else {
        lappend loaded $name
    }
}
puts "parasitics: [llength $unannotated] drivers unannotated, $unloaded(open) with no net, $unloaded(no_load) with no load, [llength $loaded] loaded"
if {[llength $loaded]} {
    fail "SPEF: [llength $loaded] loaded drivers without parasitics, [lrange $loaded 0 4]"
}

# The mode's SDC on the netlist, which names the same pins as the layout
read_sdc $views/steatite_ll_$mode.sdc
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![$source is_top_level_port]} {
            fail "clock [get_name $clock] is defined on the inner pin [get_full_name $source]"
        }
    }
}

# Every endpoint constrained. An endpoint bounded only by a path delay from an
# unclocked input counts as constrained.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set unconstrained_count 0
set unconstrained_pins {}
set bounded_pins {}
foreach line [split $unconstrained \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        incr unconstrained_count $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports $name] }
        set bounded [lsearch -exact [lmap end [find_timing_paths -to $pin -path_delay max] {$end is_path_delay}] 1]
        if {$bounded < 0} {
            lappend unconstrained_pins $name
        } else {
            lappend bounded_pins $name
        }
    } elseif {[string trim $line] ne ""} {
        fail "can't read check_setup: $line"
    }
}
puts "unconstrained endpoints: $unconstrained_count listed, [llength $unconstrained_pins] without a path delay, bounded by one: $bounded_pins"
if {[llength $unconstrained_pins]} {
    fail "[llength $unconstrained_pins] unconstrained endpoints, [lrange $unconstrained_pins 0 4]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Endpoint slacks against those of the committed SDC on the sign-off database.
# A path from an input port of a folded clock may lose at most that clock's
# reconvergence credit, which the committed SDC gets from the generated clock,
# so an endpoint may lose that much when its worst path starts at a port on
# either side.
write_endpoint_slacks $::env(HANDOFF_SLACKS)
foreach {side path} [list flat $::env(HANDOFF_FLAT_SLACKS) views $::env(HANDOFF_SLACKS)] {
    set stream [open $path]
    foreach line [split [string trim [read $stream]] \n] {
        lassign [split $line \t] check pin slack start clock
        dict set slacks $side "$check $pin" [list $slack $start $clock]
    }
    close $stream
}
set credits {}
set stream [open $::env(HANDOFF_CREDITS)]
foreach line [split [string trim [read $stream]] \n] {
    if {$line ne ""} { dict set credits {*}[split $line \t] }
}
close $stream
set credit 0
dict for {clock value} $credits {
    set credit [expr {max($credit, $value)}]
}
set differ {}
set credited 0
dict for {key flat} [dict get $slacks flat] {
    lassign $flat slack start clock
    if {![dict exists $slacks views $key]} {
        lappend differ [list $key $slack untimed]
        continue
    }
    set loss [expr {$slack - [lindex [dict get $slacks views $key] 0]}]
    if {abs($loss) <= 0.05} continue
    set views_start [lindex [dict get $slacks views $key] 1]
    if {($start eq "port" && [dict exists $credits $clock] || $views_start eq "port")
            && $loss > 0 && $loss <= $credit + 0.05} {
        incr credited
    } else {
        lappend differ [list $key $slack [lindex [dict get $slacks views $key] 0]]
    }
}
dict for {key value} [dict get $slacks views] {
    if {![dict exists $slacks flat $key]} {
        lappend differ [list $key untimed [lindex $value 0]]
    }
}
foreach side {flat views} {
    foreach check {max min} {
        set worst($side,$check) {}
        dict for {key value} [dict get $slacks $side] {
            set slack [lindex $value 0]
            if {[lindex $key 0] eq $check && ($worst($side,$check) eq {} || $slack < $worst($side,$check))} {
                set worst($side,$check) $slack
            }
        }
    }
}
puts [format "worst setup %s ps and hold %s ps over %d endpoints, committed SDC %s and %s ps over %d" \
    $worst(views,max) $worst(views,min) [dict size [dict get $slacks views]] \
    $worst(flat,max) $worst(flat,min) [dict size [dict get $slacks flat]]]
if {[dict size $credits]} {
    puts "$credited endpoint slacks lower by at most the reconvergence credit of $credit ps ([dict keys $credits])"
}
if {[llength $differ]} {
    fail "[llength $differ] endpoint slacks differ from the committed SDC's (ps, committed then hand-off): [lrange $differ 0 4]"
}

# Abstract: size, and a pin for every port and supply. The abstract and the
# models are read only after the timing. With the models' cell, which has the
# top's name, loaded first, the port slacks moved by up to 17 ps.
read_lef -library $views/steatite_ll.lef
set abstract [[ord::get_db] findMaster steatite_ll]
if {$abstract eq "NULL"} {
    fail "the LEF holds no steatite_ll"
} else {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set signal_pins 0
    foreach term [$abstract getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    puts "abstract: [expr {double([$abstract getWidth]) / $units}] x [expr {double([$abstract getHeight]) / $units}] um, $signal_pins signal pins"
    if {$signal_pins != [llength $ports]} {
        fail "LEF has $signal_pins signal pins, the netlist [llength $ports] ports"
    }
}

# Liberty views parse
foreach lib [glob $views/steatite_ll_*.lib] {
    if {[catch {read_liberty $lib} message]} {
        fail "$lib: $message"
    }
}

if {$failures} {
    error "$failures hand-off checks failed for $mode"
}
puts "hand-off views read back for $mode"
