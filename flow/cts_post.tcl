# After the clock tree of steatite_ll: macros onto the tree, port budgets
# against the built tree, then setup and hold repair

set block [ord::get_db_block]

# Leaf nets of the tree below a net: nets driven by a clock buffer and loaded by
# flop clock pins. The search follows buffers and inverters, not clock gates,
# since the macros' clock is ungated, and leaves only the clock gates' branch of
# the tree aside, which runs a gate's delay and a subtree ahead of the flops.
proc leaf_nets {net} {
    set found {}
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            set out [[$iterm getInst] findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found {*}[leaf_nets [$out getNet]]
            }
        } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
            incr loads
        }
    }
    if {$loads > 0 && $driver ne ""} {
        lappend found [list $net $driver]
    }
    return $found
}

foreach entry $::steatite_macro_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    if {$inst eq "NULL" || $root eq "NULL"} {
        error "cts_post: $inst_name or its clock net $net_name is gone"
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok px py
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets $root] {
        lassign $leaf net driver
        lassign [$driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_post: no leaf net of $net_name for $inst_name"
    }
    $pin connect $best
    puts [format "cts_post: %s clk on %s, driver %.1f um away" $inst_name [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Scan chains in the tree's leaf order (flow/scan_restitch.tcl), before any
# repair sees the scan inputs
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(STEATITE_FLOW_SDC)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# The tree before repair, for clock studies
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Setup first, then hold. On placement 5, before the scan chains followed the
# tree, the hold repair reached the resizer's cap (RSZ-0060) after 18,355
# buffers, mostly on scan inputs between leaf nets. With the chains in leaf
# order (placement 8's tree, both corners in one session, placement
# parasitics, no margin) 5,164 endpoints missed hold, by -141 ps at worst, and
# the repair's message counted 5,973 buffers (its area column +3.4%) and it
# took 573 s to leave -4 ps. The message undercounts: placement 9's database
# held 16,618 hold buffers where the message said 7,915. The margin is the flow's HOLD_SLACK_MARGIN, as for the setup repair.
repair_timing_helper -setup
repair_timing_helper -hold
write_db $::env(RESULTS_DIR)/4_1_cts_repaired.odb

# The same reach as at placement (flow/pnr.mk); an east input buffer found no
# site within the default reach after its resize.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
