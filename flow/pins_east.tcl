# East pins of steatite_ll, once the staging block is placed
#
# M2S above S2M, split at the staging block's middle. The S2M data goes into
# the staging block and the M2S data comes from the receive queues to the
# north. Split by pin count (placement 9), the M2S data pins began at the
# block's lower corner, where their nets crossed the S2M data nets on their
# way north and global routing overflowed.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set corner 2.16

set staging_low $die_top
set staging_high 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    set staging_low [expr {min($staging_low, [$box yMin] / double($dbu))}]
    set staging_high [expr {max($staging_high, [$box yMax] / double($dbu))}]
  }
}
if {$staging_high <= $staging_low} {
  utl::error FLW 922 "No staging macro is placed"
}
set east_split [expr {($staging_low + $staging_high) / 2.0}]

foreach {group low high} [list s2m_* $corner $east_split m2s_* $east_split [expr {$die_top - $corner}]] {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $group [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $names -region [format "right:%.3f-%.3f" $low $high]
  puts [format "Pins: %d %s on right from %.2f to %.2f um" [llength $names] $group $low $high]
}
