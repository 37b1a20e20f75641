# Pin sides and groups, placed by place_pins after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set corner 2.16

set ::pin_groups [dict create]

proc pin_group {name patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 920 "No port matches $patterns"
  }
  dict set ::pin_groups $name $names
  return $names
}

proc pin_region {names side low high} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $low $high]
  puts [format "Pins: %d on %s from %.2f to %.2f um" [llength $names] $side $low $high]
}

set receive [pin_group receive {rx_flit_*}]
set transmit [pin_group transmit {tx_flit_*}]
set rate [pin_group rate {clk_ra clk_rb phy_rate_*}]
set m2s [pin_group m2s {m2s_*}]
set s2m [pin_group s2m {s2m_*}]
set test_root [pin_group test_root {clk_scan test_mode rst_ll_n}]
set north [pin_group north {ahb_* clk_fab scan_* rst_fab_n}]

# West
# Transmit pins start above the replay field, the rate clocks and their
# handshake sit between the two flit groups, and the receive pins take the
# rest. The flit groups share the edge by pin count.
set field_top [expr {$core_bottom + [[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set west_low [expr {$field_top + $corner}]
set west_high [expr {$die_top - $corner}]
set rate_span 4.32
set flit_span [expr {$west_high - $west_low - $rate_span}]
set transmit_high [expr {$west_low + $flit_span * [llength $transmit] / double([llength $transmit] + [llength $receive])}]
pin_region $transmit left $west_low $transmit_high
pin_region $rate left $transmit_high [expr {$transmit_high + $rate_span}]
pin_region $receive left [expr {$transmit_high + $rate_span}] $west_high

# East
# M2S above S2M, again by pin count. Split at the staging block's middle
# instead (placement 11), the 512 S2M data pins beside the east staging pair
# had no way west on M4 and overflowed global routing by 540.
set east_low $corner
set east_high [expr {$die_top - $corner}]
set east_split [expr {$east_low + ($east_high - $east_low) * [llength $s2m] / double([llength $s2m] + [llength $m2s])}]
pin_region $s2m right $east_low $east_split
pin_region $m2s right $east_split $east_high

# North
# The scan clock, test mode and link reset feed the root cells beside the
# west clock pins, so they take the west end.
set test_high [expr {$core_left + 10.8}]
pin_region $test_root top $core_left $test_high
pin_region $north top $test_high [expr {$die_right - $corner}]

# Clock root
# The mux is instantiated in RVT. Its cells move to LVT here, and the root
# cells themselves to SLVT beside their pins before global placement
# (flow/clock_root.tcl).
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^u_clock_mux\\?/} [$inst getName]] && [regexp {^(.*_ASAP7_75t_)(R|SL)$} $master -> stem]} {
    $inst swapMaster [[ord::get_db] findMaster ${stem}L]
    puts "Pins: [$inst getName] moved from $master to ${stem}L"
  }
}

# Every port needs a side, so a port added later stops the flow here.
set placed [concat {*}[dict values $::pin_groups]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 921 "Port [$bterm getName] has no pin group"
  }
}
