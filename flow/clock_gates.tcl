# Clock network of steatite_ll ahead of the tree builder: the mux's own
# synchronizers, clock gates split by sink cluster, and a matching stage for
# the free flops and the macros

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc gates_centroid {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {int($sx / [llength $iterms])}] [expr {int($sy / [llength $iterms])}]]
}

# Halves a set of pins along its longer side until each part has at most
# limit pins within a half-perimeter of span
proc gates_split {iterms limit span} {
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $iterm $x $y]
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $limit && $wide + $tall <= $span} {
        return [list $iterms]
    }
    set index [expr {$wide >= $tall ? 1 : 2}]
    set sorted [lmap entry [lsort -real -index $index $keyed] {lindex $entry 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gates_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [gates_split [lrange $sorted $half end] $limit $span]]
}

# A new cell at the centre of the pins it drives
proc gates_drive {master name input_net pins} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    lassign [gates_centroid $pins] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Synchronizer branches
# The rate pins' nets carry only their gate and one buffer, and get no tree.
set ::clock_gates_quiet {}
foreach pin {clk_ra clk_rb} {
    set net [[$block findBTerm $pin] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend flops $iterm
        }
    }
    gates_drive [$db findMaster BUFx4f_ASAP7_75t_SL] ${pin}_sync $net $flops
    lappend ::clock_gates_quiet $net
    puts "clock_gates: [llength $flops] synchronizer flops of $pin on their own buffer"
}

# Clock gates split by cluster
# Each copy takes its gate's enable and test enable and drives one cluster, so
# that the gate stands where a leaf buffer would and no gated branch needs
# balancing at the root.
set gate_master [$db findMaster ICGx5_ASAP7_75t_SL]
set cluster_limit 16
set cluster_span [expr {30 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_mux* [$inst getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    $gate swapMaster $gate_master
    set number 0
    foreach cluster [gates_split $sinks $cluster_limit $cluster_span] {
        if {$number == 0} {
            set copy $gate
            set net $gated
            foreach iterm [$gated getITerms] {
                if {[$iterm isInputSignal] && [lsearch -exact $cluster $iterm] < 0} {
                    $iterm disconnect
                }
            }
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$number"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$number"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            incr copies
        }
        foreach iterm $cluster {
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lassign [gates_centroid $cluster] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend ::clock_gates_quiet $net
        incr number
    }
}
puts "clock_gates: [llength $gates] gates and $copies copies, at most $cluster_limit flops within [expr {$cluster_span / $dbu}] um each"

# Free flops and macros
# They get one buffer per cluster, a stage that matches the gates' own, and
# each macro a buffer of its own. BUFx4f takes 28 to 31 ps into 8 fF at SS, as
# the ICGx5 copies take 30 to 33; BUFx4 took 37 to 41, and every clk_ll sink
# more than 36 ps after the mean in run r22 hung on one of them.
set root [[$block findInst [string map {/ \\/} u_clock_mux/u_test_mux_ll]] findITerm Y]
set root_net [$root getNet]
set flops {}
set macros {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend macros [list $iterm]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend flops $iterm
    }
}
set index 0
foreach {master clusters} [list BUFx4f_ASAP7_75t_SL [gates_split $flops $cluster_limit $cluster_span] BUFx12f_ASAP7_75t_SL $macros] {
    foreach cluster $clusters {
        set stage [gates_drive [$db findMaster $master] clk_ll_stage_$index $root_net $cluster]
        lappend ::clock_gates_quiet [[$stage findITerm Y] getNet]
        incr index
    }
}
puts "clock_gates: [llength $flops] free flops and [llength $macros] macros behind $index stage buffers"

# Scan clock at the link root
# Its pin stands on the north edge, 100 um from the test mux, and the slew of
# that wire reaches the mux output in every mode.
set mux_input [[$block findInst [string map {/ \\/} u_clock_mux/u_test_mux_ll]] findITerm B1]
gates_drive [$db findMaster BUFx6f_ASAP7_75t_SL] clk_scan_root [$mux_input getNet] [list $mux_input]

# Root driver
# The builder puts its root buffer at the centre of the sinks, so the test mux
# drove the trunk's first wire itself (run r11: 24 fF, 56 ps and 133 ps of
# slew at the mux, 68 ps in the root buffer). A BUFx24 beside the mux drives
# it instead.
set root_pins {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend root_pins $iterm
    }
}
set root_driver [gates_drive [$db findMaster BUFx24_ASAP7_75t_SL] clk_ll_root $root_net $root_pins]
lassign [$root getAvgXY] found x y
$root_driver setLocation $x $y

# The builder leaves the rate nets and every cluster net as they are
set_cts_config -skip_nets [lmap net $::clock_gates_quiet {get_nets [$net getName]}]
