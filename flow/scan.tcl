# Scan swap after the floorplan and stitch after global placement, for steatite_ll

set block [ord::get_db_block]
set db [ord::get_db]

# Synchronizer stages and the clock mux stay off the chains. A chain that ended
# on a first stage would load it with more than the second stage.
proc scan_exempt {name} {
    regexp {stage[12]_reg|^u_clock_mux[./\\]} $name
}

# Swap
# ASAP7's scan_replace fails, and swapMaster refuses a master with more pins,
# so each plain flop is rebuilt as its SDFH twin under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> drive flavour] || [scan_exempt $name]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan: SDFHx${drive}_ASAP7_75t_$flavour is not loaded, so $name can't be swapped"
    }
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        [$inst findITerm $pin] disconnect
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

# Anything else that stores state and is not exempt has no scan twin here.
# Clock gates need none, since test_mode opens them through their SE pin.
set stranded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]] && ![scan_exempt [$inst getName]]} {
        lappend stranded "[$inst getName] ([$master getName])"
    }
}
if {[llength $stranded]} {
    error "scan: [llength $stranded] flops have no scan twin, among them [lrange $stranded 0 4]"
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# Scan enable, wired at the swap since every scan flop takes it alike
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
foreach inst $scan_flops {
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
        [$inst findITerm SE] connect $scan_enable
    }
}

if {$swapped > 0} {
    puts "scan: $swapped flops swapped for their scan twins, chains follow after global placement"
    return
}

# Stitch
# The macro placer leaves the cells placed in a few clusters, which says
# nothing about where they will end up, so a first global placement is needed.
set spots {}
foreach inst $scan_flops {
    if {![$inst isPlaced]} {
        error "scan: [$inst getName] has no place yet, so the chains can't follow placement"
    }
    dict set spots [$inst getLocation] 1
}
if {[dict size $spots] < [llength $scan_flops] / 2} {
    error "scan: the flops share [dict size $spots] places, so global placement has not run yet"
}

# The last chain holds the clk_fab flops, the others share the clk_ll flops.
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if {$chains < 2} {
    error "scan: $chains scan_in ports, and the clk_ll and clk_fab flops need a chain each at least"
}
set domain {}
foreach clock {clk_ll clk_fab} {
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [sta::sta_to_db_inst $cell] $clock
    }
}
set fabric_flops {}
set link_flops {}
foreach inst $scan_flops {
    set clock [expr {[dict exists $domain $inst] ? [dict get $domain $inst] : ""}]
    if {$clock eq "clk_fab"} {
        lappend fabric_flops $inst
    } elseif {$clock eq "clk_ll"} {
        lappend link_flops $inst
    } else {
        error "scan: [$inst getName] is clocked by neither clk_ll nor clk_fab"
    }
}

# Orders flops along a serpentine of horizontal bands. The band height
# balances the step along a band against the step across it.
proc serpentine {flops} {
    set placed {}
    set low_y 1e12
    set high_y -1e12
    set low_x 1e12
    set high_x -1e12
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
        set low_x [expr {min($low_x, $x)}]
        set high_x [expr {max($high_x, $x)}]
        set low_y [expr {min($low_y, $y)}]
        set high_y [expr {max($high_y, $y)}]
    }
    set area [expr {max(1.0, double($high_x - $low_x) * ($high_y - $low_y))}]
    set band [expr {max(1.0, sqrt(3.0 * $area / max(1, [llength $flops])))}]
    set keyed {}
    foreach entry $placed {
        lassign $entry inst x y
        set row [expr {int(($y - $low_y) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Drops the tie cell, or the buffer from one, that drove a scan output.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set upstream NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
                error "scan: [$inst getName] drives a scan output, which the RTL ties low"
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set upstream [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Chain membership
set link_order [serpentine $link_flops]
set link_chains [expr {$chains - 1}]
set members {}
for {set chain 0} {$chain < $link_chains} {incr chain} {
    set first [expr {[llength $link_order] * $chain / $link_chains}]
    set last [expr {[llength $link_order] * ($chain + 1) / $link_chains - 1}]
    lappend members [lrange $link_order $first $last]
}
lappend members [serpentine $fabric_flops]

# Wiring: scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]
# SDFH has only QN, so a chain inverts at every stage. The scan output's port
# moves onto the last QN net, and the tie cell that held it low goes.
set listing {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $members $chain]
    if {[llength $flops] == 0} {
        error "scan: chain $chain has no flops"
    }
    if {[llength $flops] > 800} {
        puts "Warning: scan chain $chain holds [llength $flops] flops, more than 800"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set feed [$scan_in getNet]
    if {$feed eq "NULL"} {
        set feed [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $feed
    }
    set position 0
    foreach inst $flops {
        [$inst findITerm SI] connect $feed
        set feed [[$inst findITerm QN] getNet]
        if {$feed eq "NULL"} {
            set feed [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $feed
        }
        lappend listing "$chain $position [$inst getName]"
        incr position
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out connect $feed
    remove_unloaded $tied
}

set lengths [lmap flops $members { llength $flops }]
puts "scan: $chains chains of [join $lengths { }] flops"
if {[info exists ::env(REPORTS_DIR)]} {
    set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
    puts $file "# chain position instance, from scan_in to scan_out"
    puts $file [join $listing \n]
    close $file
}
