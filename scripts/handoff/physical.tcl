# Steatite-LL hand-off: netlists, LEF abstract and pin order of the sign-off database

source $::env(SCRIPTS_DIR)/util.tcl
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Netlists
# Without supplies, the physical-only cells go as in the flow's final netlist.
# The powered netlist keeps them, for LVS at the top.
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_DIR)/steatite_ll.v
write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/steatite_ll_pg.v

# Abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/steatite_ll.lef

# Pin order, by side and then along it
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set shapes [$term getBPins]
    if {[llength $shapes] != 1 || [llength [[lindex $shapes 0] getBoxes]] != 1} {
        error "[$term getName] has [llength $shapes] pins; the pin order lists one shape per pin"
    }
    set box [lindex [[lindex $shapes 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        set side north; set along $x
    } elseif {[$box xMax] == [$die xMax]} {
        set side east; set along [expr {-$y}]
    } elseif {[$box yMin] == [$die yMin]} {
        set side south; set along [expr {-$x}]
    } elseif {[$box xMin] == [$die xMin]} {
        set side west; set along $y
    } else {
        error "[$term getName] does not touch the die edge"
    }
    lappend pins [list [lsearch {north east south west} $side] $along [$term getName] $side \
        [[$box getTechLayer] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

set stream [open $::env(HANDOFF_DIR)/steatite_ll_pins.txt w]
puts $stream "# Steatite-LL pin order, clockwise from the north-west corner, written by scripts/handoff/physical.tcl"
puts $stream "# die [expr {double([$die dx]) / $units}] x [expr {double([$die dy]) / $units}] um, positions are pin centres in um"
puts $stream [format "%-24s %-6s %-6s %10s %10s" pin side layer x y]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin rank along name side layer x y
    puts $stream [format "%-24s %-6s %-6s %10.3f %10.3f" $name $side $layer $x $y]
}
close $stream
