# Study script, not a check: hold misses by input class at one corner
#   TRY_CORNER=FF|SS|TT TRY_ODB=db TRY_SDC=sdc openroad -no_init -exit scripts/study/hold_by_corner.tcl
# Placement parasitics, the given SDC with propagated clocks; prints HOLD_CLASSES and worst slacks.
# one corner, placement parasitics: hold and setup figures of a database
set platform /opt/orfs/flow/platforms/asap7
set corner $::env(TRY_CORNER)
foreach vt {LVT RVT SLVT} {
  foreach f [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] { read_liberty $f }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(TRY_ODB)
# Port budgets count from the built tree only with this set (signoff help timing)
set ::clock_tree_built 1
read_sdc $::env(TRY_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set classes [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match SDFH* $m] && ![string match DFF* $m] && ![string match fakeram* $m]} continue
  foreach it [$inst getITerms] {
    if {![$it isInputSignal] || [$it getNet] eq "NULL"} continue
    set pn [[$it getMTerm] getName]
    if {$pn in {CLK clk SE}} continue
    set pin [get_pins -quiet "[$inst getName]/$pn"]
    if {$pin eq ""} continue
    set s [get_property $pin slack_min]
    if {$s eq "INF" || $s eq "" || $s >= 0} continue
    set cls [expr {[string match fakeram* $m] ? "macro" : $pn}]
    dict incr classes $cls
  }
}
puts "HOLD_CLASSES $corner: $classes"
report_worst_slack -min
report_worst_slack -max
report_tns
