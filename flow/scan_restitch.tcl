# Scan chains of steatite_ll reordered by clock-tree leaf, once the tree is built
#
# On the routed run r5 every one of the 7,970 scan-input hold misses at SS
# (14,070 at FF) lay on a link between flops on different leaf nets of the
# tree, and none of the 3,375 links within one leaf net missed: the chains,
# stitched by place before the tree, had 23,401 of their 26,776 links between
# leaves. Here the clk_ll flops are taken leaf net by leaf net (the leaves
# along a serpentine of their centres, the flops of a leaf by nearest
# neighbour) and cut into the same number of chains of equal length; the
# clk_fab chain keeps its flops and is reordered alike. Each chain keeps its
# scan_in and scan_out ports. Buffers that fed only scan inputs are removed.
# The chains are traced in the database from their scan_in ports. The chain
# listing REPORTS_DIR/scan_chains.txt is rewritten; the listing before stays as
# scan_chains_placed.txt.

set block [ord::get_db_block]

# Slew and load repair, test_mode included
# The flow SDC holds test_mode at 0, and the resizer never buffers a net whose
# driver is constant, so the port drove its 72 loads (the clock gates' SE pins
# among them) with a 1.9 ns slew at SS on placement 9. The case is lifted for
# this one repair. It runs before the chains are rewired, because the resizer
# keeps a list of drivers of its own and crashed in repair_design on the
# buffers that the rewiring removes.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# Whether a buffer leads to a scan_out port through buffers alone
proc restitch_reaches_scan_out {inst depth} {
    if {$depth > 16 || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [restitch_reaches_scan_out [$iterm getInst] [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

# Drops buffers left without a load once the scan inputs they fed have moved
proc restitch_drop_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return 0
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr ::restitch_dropped
        set net $upstream
    }
}

# The scan input that a net feeds, directly or through buffers
proc restitch_next_si {net depth} {
    set found {}
    if {$depth > 16} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[restitch_next_si $out [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# The pin that joins a chain's last flop to its scan_out port, at the deepest
# net on the way that carries nothing else. Repair may put one buffer on the
# flop's output for a functional load and the port alike, and moving that
# buffer's input to another chain's end took the functional load with it (seven
# gates on run r13).
proc restitch_tail_pin {net chain} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set pins {}
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend pins $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [restitch_reaches_scan_out [$iterm getInst] 0]} {
                lappend pins $iterm
            }
        }
        if {[llength $pins] != 1} {
            error "scan_restitch: chain $chain's last flop reaches [llength $pins] scan outputs, not one"
        }
        set pin [lindex $pins 0]
        if {[string match *dbBTerm* $pin]} {
            return $pin
        }
        set out [[[$pin getInst] findITerm Y] getNet]
        set shared 0
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal] && ![restitch_reaches_scan_out [$iterm getInst] 0]} {
                incr shared
            }
        }
        foreach bterm [$out getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                incr shared
            }
        }
        if {$shared == 0} {
            return $pin
        }
        set net $out
    }
    error "scan_restitch: chain $chain's path to scan_out is deeper than 16 buffers"
}

# The cell output behind a net, through buffers
proc restitch_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return "net [$net getName]"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return "none"
}

# The source of every input of every cell but buffers, scan inputs and clocks
proc restitch_functional_sources {} {
    set sources [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(BUF|HB)} [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {SI CLK} || [$iterm getNet] eq "NULL"} {
                continue
            }
            dict set sources "[$inst getName]/$pin" [restitch_source [$iterm getNet]]
        }
    }
    return $sources
}

# The chains as wired in the database, traced from each scan_in port
set chains [dict create]
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$port getNet]
    set flops {}
    set seen [dict create]
    while {$net ne "NULL"} {
        set next [restitch_next_si $net 0]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "scan_restitch: chain $chain forks at [$net getName] into [llength $next] scan inputs"
        }
        set inst [lindex $next 0]
        if {[dict exists $seen $inst]} {
            error "scan_restitch: chain $chain loops at [$inst getName]"
        }
        dict set seen $inst 1
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $flops] == 0} {
        error "scan_restitch: scan_in\[$chain\] feeds no scan flop"
    }
    dict set chains $chain $flops
    incr chain
}
set traced 0
dict for {chain flops} $chains {
    incr traced [llength $flops]
}
set scan_flops [llength [lsearch -all -glob [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
if {$traced != $scan_flops} {
    error "scan_restitch: the chains hold $traced flops, and the block $scan_flops scan flops"
}
set listing_file $::env(REPORTS_DIR)/scan_chains.txt
if {[file exists $listing_file]} {
    file copy -force $listing_file $::env(REPORTS_DIR)/scan_chains_placed.txt
}

# Orders points {key x y} along a serpentine of horizontal bands, the band
# height balancing the step along a band against the step across it
proc restitch_serpentine {points} {
    set low_x 1e18
    set high_x -1e18
    set low_y 1e18
    set high_y -1e18
    foreach point $points {
        lassign $point key x y
        set low_x [expr {min($low_x, $x)}]
        set high_x [expr {max($high_x, $x)}]
        set low_y [expr {min($low_y, $y)}]
        set high_y [expr {max($high_y, $y)}]
    }
    set area [expr {max(1.0, double($high_x - $low_x) * ($high_y - $low_y))}]
    set band [expr {max(1.0, sqrt(3.0 * $area / max(1, [llength $points])))}]
    set keyed {}
    foreach point $points {
        lassign $point key x y
        set row [expr {int(($y - $low_y) / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $key]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# Orders the flops of one leaf net by nearest neighbour, from the one
# nearest to the point (x, y)
proc restitch_walk {flops x y} {
    set left {}
    foreach inst $flops {
        lassign [$inst getLocation] fx fy
        lappend left [list $inst $fx $fy]
    }
    set order {}
    while {[llength $left] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $left {
            lassign $entry inst fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# The leaf net above a flop: a clock gate's copy or a stage buffer at a
# cluster hangs on a leaf of the tree, and its flops count as that leaf's
proc restitch_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                return [[$driver findITerm CLK] getNet]
            }
            if {[string match clk_ll_stage_* [$driver getName]]} {
                return [[$driver findITerm A] getNet]
            }
        }
    }
    return $net
}

# Orders a domain's flops leaf net by leaf net: the leaves along a serpentine
# of their centres, the flops of each by nearest neighbour
proc restitch_order {flops} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [restitch_leaf $inst] $inst
    }
    set centres {}
    dict for {net members} $leaves {
        set sx 0.0
        set sy 0.0
        foreach inst $members {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        lappend centres [list $net [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    }
    set order {}
    set x 0
    set y 0
    foreach net [restitch_serpentine $centres] {
        set walk [restitch_walk [dict get $leaves $net] $x $y]
        lassign [[lindex $walk end] getLocation] x y
        lappend order {*}$walk
    }
    return $order
}

proc restitch_same_leaf_links {chains} {
    set count 0
    foreach flops $chains {
        for {set i 1} {$i < [llength $flops]} {incr i} {
            if {[restitch_leaf [lindex $flops $i-1]] eq [restitch_leaf [lindex $flops $i]]} {
                incr count
            }
        }
    }
    return $count
}

# The chains' ends: the net that feeds each chain's first scan input from its
# scan_in port, and the pins on its last flop's output net that lead to its
# scan_out port, directly or through buffers that repair put on the way
set old_chains {}
set heads {}
set tails {}
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    lappend old_chains $flops
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set tail [[[lindex $flops end] findITerm QN] getNet]
    if {$head eq "NULL" || $tail eq "NULL"} {
        error "scan_restitch: chain $chain is not connected at its ends"
    }
    lappend heads $head
    lappend tails [restitch_tail_pin $tail $chain]
}

# New membership and order. As at the stitch, the last chain holds the clk_fab
# flops and keeps them; the others share the clk_ll flops, cut into equal
# lengths from the one order.
set chain_count [llength $old_chains]
set link_flops [concat {*}[lrange $old_chains 0 end-1]]
set link_order [restitch_order $link_flops]
set link_chains [expr {$chain_count - 1}]
set new_chains {}
for {set chain 0} {$chain < $link_chains} {incr chain} {
    set first [expr {[llength $link_order] * $chain / $link_chains}]
    set last [expr {[llength $link_order] * ($chain + 1) / $link_chains - 1}]
    lappend new_chains [lrange $link_order $first $last]
}
lappend new_chains [restitch_order [lindex $old_chains end]]

# Unhook every scan input and scan output, then wire the new chains
set sources_before [restitch_functional_sources]
set ::restitch_dropped 0
set old_nets {}
foreach flops $old_chains {
    foreach inst $flops {
        set si [$inst findITerm SI]
        set net [$si getNet]
        $si disconnect
        if {$net ne "NULL" && [lsearch -exact $heads $net] < 0} {
            lappend old_nets $net
        }
    }
}
foreach pin $tails {
    $pin disconnect
}
set listing {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set feed [lindex $heads $chain]
    set position 0
    foreach inst [lindex $new_chains $chain] {
        [$inst findITerm SI] connect $feed
        set feed [[$inst findITerm QN] getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $feed
        }
        lappend listing "$chain $position [$inst getName]"
        incr position
    }
    [lindex $tails $chain] connect $feed
}
foreach net [lsort -unique $old_nets] {
    restitch_drop_unloaded $net
}

# Only scan inputs and scan outputs may have changed their source
set moved 0
dict for {pin source} [restitch_functional_sources] {
    if {![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source} {
        if {$moved < 10} {
            puts "scan_restitch: $pin now reads [list $source]"
        }
        incr moved
    }
}
if {$moved > 0} {
    error "scan_restitch: the rewiring changed the source of $moved functional inputs"
}

set handle [open $listing_file w]
puts $handle "# chain position instance, from scan_in to scan_out (clock-tree order, flow/scan_restitch.tcl)"
puts $handle [join $listing \n]
close $handle
puts [format "scan_restitch: %d chains of %s flops, links within one leaf net %d before and %d after, %d unloaded buffers removed" \
    $chain_count [join [lmap flops $new_chains { llength $flops }] " "] \
    [restitch_same_leaf_links $old_chains] [restitch_same_leaf_links $new_chains] $::restitch_dropped]
