# The fix stage's router (sourced by flow/eco_fix.tcl)
#
# eco_route: the router finds pin access for every cell again, and may stop
# on pins of cells that the ECO did not touch (DRT-1231, no access point).
# Those pins' nets then lose their wires too, and the router runs again, five
# times at most. The message names the pins in the log only, so the log is
# read from where this call began, and every pin that it has named counts
# (run r17: attempt 2 named two pins, and attempt 3 stopped on the one that
# had been left).
#
# eco_reroute: markers that the router leaves. On run r17 the fix stage's
# router stopped improving at 515 markers from its 6th round to its 20th
# (shorts, end-of-line and cut spacing) on 148 nets: the nets of its new cells
# and the nets that they split, beside the west port edge and elsewhere. Every
# signal net that a marker names then loses its wires and the router runs
# again, so that those nets are searched from nothing with the rest in place.

proc eco_route {report} {
    set block [ord::get_db_block]
    set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set offset [expr {[file exists $log_file] ? [file size $log_file] : 0}]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $report -droute_end_iter 20 -verbose 1} message]} {
            return
        }
        set channel [open $log_file]
        seek $channel $offset
        set text [read $channel]
        close $channel
        set pins [lsort -unique [lmap {whole pin} \
            [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]]
        if {$attempt >= 5 || ![llength $pins]} {
            utl::error FLW 958 "detailed_route stopped: $message"
        }
        set destroyed 0
        foreach pin_name $pins {
            set slash [string last / $pin_name]
            set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 959 "No instance for pin $pin_name"
            }
            set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
            if {[$net getWire] ne "NULL"} {
                puts "eco_route: router attempt $attempt stopped at $pin_name without access; net [$net getName] is routed again"
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        # Nothing changed for the next attempt (the nets had no wires)
        if {!$destroyed} {
            utl::error FLW 965 "detailed_route stopped on pins without access whose nets have no wires ([join $pins {, }]): $message"
        }
    }
}

# Nets named by the markers of a router report, with the marker count
proc eco_reroute_read {report} {
    if {![file exists $report]} {
        utl::error FLW 962 "eco_reroute: no router report $report"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set markers [regexp -all {violation type:} $text]
    set nets {}
    foreach {whole sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
            dict set nets $name 1
        }
    }
    return [list $markers [dict keys $nets]]
}

# The signal nets among the named ones
proc eco_signal_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 963 "eco_reroute: no net $name"
        }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Up to rounds times: the named signal nets' wires destroyed and the router
# again. Returns the markers left.
proc eco_reroute {report rounds} {
    for {set round 1} {1} {incr round} {
        lassign [eco_reroute_read $report] markers names
        puts "eco_reroute: $markers markers on [llength $names] nets in [file tail $report]"
        if {$markers == 0 || $round > $rounds} {
            return $markers
        }
        set destroyed 0
        foreach net [eco_signal_nets $names] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        puts "eco_reroute: round $round, $destroyed nets routed again"
        eco_route $report
    }
}
