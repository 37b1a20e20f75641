# Floorplan check on a bad input: a staging macro set down over the mouth of
# the first replay macro's pin channel, as the single replay macro's mouth lay
# under the staging block in placement 5
#
#   make fpcheck-case
#
# Passes when scripts/floorplan_check.tcl exits non-zero and names that replay
# macro under keepout_channels. The flow's settings must be in the
# environment, as flow.mk gives them.

set project [file normalize [file join [file dirname [info script]] .. ..]]
set bad [file join [file dirname $::env(PLACED_ODB)] fpcheck_covered_mouth.odb]

read_db $::env(PLACED_ODB)
set replay {}
set staging ""
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend replay $inst
  } elseif {$master eq "fakeram7_64x256" && $staging eq ""} {
    set staging $inst
  }
}
if {[llength $replay] == 0 || $staging eq ""} {
  puts "FAIL fpcheck_covered_mouth: no replay or staging macro in $::env(PLACED_ODB)"
  exit 1
}
set replay [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $replay]
set first [lindex $replay 0]
set box [$first getBBox]
set front_x [expr {[$first getOrient] eq "MY" ? [$box xMax] : [$box xMin] - [[$staging getMaster] getWidth]}]

$staging setPlacementStatus PLACED
$staging setLocation $front_x [$box yMax]
$staging setPlacementStatus FIRM
write_db $bad
puts "fpcheck_covered_mouth: [$staging getName] set over the mouth of [$first getName] in $bad"

set status [catch {
  exec env PLACED_ODB=$bad openroad -no_init -no_splash -threads 1 \
    -exit $project/scripts/floorplan_check.tcl
} output]
file delete $bad
puts $output

set pattern "^FAIL keepout_channels: .*missing: .*[string map {\\ \\\\ [ \\[ ] \\] . \\.} [$first getName]]"
if {$status != 0 && [regexp -line -- $pattern $output]} {
  puts "PASS fpcheck_covered_mouth: the check exits non-zero and names the covered channel"
  puts "1 passed, 0 failed"
  exit 0
}
puts "FAIL fpcheck_covered_mouth: the check did not reject the covered mouth"
puts "0 passed, 1 failed"
exit 1
