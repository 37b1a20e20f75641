# Floorplan check on a bad input: one replay macro turned R180
#
#   make fpcheck-case
#
# Passes when scripts/floorplan_check.tcl rejects the turned macro and exits
# non-zero. The flow's settings must be in the environment, as flow.mk gives them.

set project [file normalize [file join [file dirname [info script]] .. ..]]
set bad [file join [file dirname $::env(PLACED_ODB)] fpcheck_macro_r180.odb]

read_db $::env(PLACED_ODB)
set turned ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set turned $inst
    break
  }
}
if {$turned eq ""} {
  puts "FAIL fpcheck_macro_r180: no replay macro in $::env(PLACED_ODB)"
  exit 1
}

# Turning moves the macro about its origin, so it is put back on its own
# footprint.
lassign [$turned getLocation] x y
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setLocation $x $y
$turned setPlacementStatus FIRM
write_db $bad
puts "fpcheck_macro_r180: [$turned getName] turned R180 in $bad"

set status [catch {
  exec env PLACED_ODB=$bad openroad -no_init -no_splash -threads 1 \
    -exit $project/scripts/floorplan_check.tcl
} output]
file delete $bad
puts $output

set named [regexp -line {^FAIL macro .*: R180 at } $output]
if {$status != 0 && $named} {
  puts "PASS fpcheck_macro_r180: the check exits non-zero and names the turned macro"
  puts "1 passed, 0 failed"
  exit 0
}
puts "FAIL fpcheck_macro_r180: the check did not reject the turned macro"
puts "0 passed, 1 failed"
exit 1
