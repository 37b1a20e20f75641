# After the clock tree of steatite_ll: scan chains in leaf order, the last
# two levels of the link tree reshaped, the fabric
# tree matched to the link tree, port budgets against the built tree, then
# setup and hold repair

set block [ord::get_db_block]
set db [ord::get_db]

# Scan chains in the tree's leaf order (flow/scan_restitch.tcl), before any
# repair sees the scan inputs
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(STEATITE_FLOW_SDC)
estimate_parasitics -placement

# The tree's last two levels reshaped where the builder left a level-4 buffer
# far from its leaves (flow/clock_reshape.tcl)
source $::env(PROJECT_DIR)/flow/clock_reshape.tcl
clock_reshape
source $::env(STEATITE_FLOW_SDC)
estimate_parasitics -placement

# Fabric tree matched to the link tree
# In scan_shift both trees hang on clk_scan, so the crossings between them are
# timed for hold there (run r5: -336 ps at the register handshake's
# synchronizer, with the fabric tree 250 ps ahead). A chain of buffers at the
# fabric root brings its mean arrival up to the link tree's; in the rate modes
# the two clocks are asynchronous, and the AHB budgets follow the mean.
set fabric_root [[$block findInst [string map {/ \\/} u_clock_mux/u_test_mux_fab]] findITerm Y]
set fabric_delay [$db findMaster BUFx2_ASAP7_75t_L]
set fabric_chain 0
for {set round 0} {$round < 3} {incr round} {
    set gap [expr {[mean_clock_arrival clk_ll slow] - [mean_clock_arrival clk_fab slow]}]
    set count [expr {int(floor($gap / 20.0))}]
    puts [format "cts_post: clk_fab %.1f ps ahead of clk_ll, %d buffers added" $gap $count]
    if {$count < 1} {
        break
    }
    for {set i 0} {$i < $count} {incr i} {
        set tail [$fabric_root getNet]
        set buffer [odb::dbInst_create $block $fabric_delay clk_fab_delay_$fabric_chain]
        set net [odb::dbNet_create $block clk_fab_delay_$fabric_chain]
        $net setSigType CLOCK
        foreach iterm [$tail getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$buffer findITerm A] connect $tail
        [$buffer findITerm Y] connect $net
        lassign [$fabric_root getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr fabric_chain
    }
    estimate_parasitics -placement
}
if {$fabric_chain > 0} {
    source $::env(STEATITE_FLOW_SDC)
    estimate_parasitics -placement
}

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

# The platform bars the kit's delay cells with every other *xp* cell. Hold
# repair may use them, for more delay per cell than a BUFx2.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
puts "cts_post: [llength [get_cells -quiet hold*]] hold buffers in the database"
write_db $::env(RESULTS_DIR)/4_1_cts_repaired.odb

# The same reach as at placement (flow/pnr.mk); an east input buffer found no
# site within the default reach after its resize.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
