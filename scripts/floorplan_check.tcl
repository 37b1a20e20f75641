# Floorplan and scan rules on the placed database, one line per rule

set project [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc rule {name ok text} {
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
  puts "FAIL database: PLACED_ODB does not name a database"
  exit 1
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx])}]
set core_height [expr {double([$core dy])}]

# Starting utilization and outline
set cell_property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block synth_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  rule utilization 0 "the database does not record the synthesized area"
} else {
  set start [expr {100.0 * ([$cell_property getValue] + [$macro_property getValue]) \
    / ($core_width * $core_height / ($dbu * $dbu))}]
  rule utilization [expr {abs($start - 53.0) <= 1.0}] [format \
    "%.2f%% of the core at the start, 53 +/- 1 wanted (cells %.1f um2, macros %.1f um2)" \
    $start [$cell_property getValue] [$macro_property getValue]]
}
set aspect [expr {$core_height / $core_width}]
rule outline [expr {$aspect >= 1.3 && $aspect <= 1.5}] [format \
  "core %s x %s um, %.3f times taller than wide, 1.3 to 1.5 wanted" [um $core_width] [um $core_height] $aspect]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts [dict create fakeram_256x128 0 fakeram7_64x256 0]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
rule macro_count [expr {[dict get $counts fakeram_256x128] == 5 && [dict get $counts fakeram7_64x256] == 4}] \
  "found [dict size $counts] masters: $counts"

# A macro's pin edge is the side on which its signal pins lie. A channel is
# free core, at least 3 um of it, between that edge and the next macro.
set minimum_channel [expr {3 * $dbu}]
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {$pins == 0} {
    rule "macro [$inst getName]" 0 "no signal pins"
    continue
  }
  if {$pin_x / $pins < $centre_x} {
    set side west
    set edge [$box xMin]
    set reach_x1 [expr {$edge - $minimum_channel}]
    set reach_x2 $edge
  } else {
    set side east
    set edge [$box xMax]
    set reach_x1 $edge
    set reach_x2 [expr {$edge + $minimum_channel}]
  }
  set blocked [expr {$reach_x1 < [$core xMin] || $reach_x2 > [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $reach_x2 && [$other_box xMax] > $reach_x1 \
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set blocked 1
    }
  }
  rule "macro [$inst getName]" [expr {$orient in {R0 MY} && !$blocked}] \
    "$orient at [um [$box xMin]] [um [$box yMin]], pins on the $side edge[expr {$blocked ? {, no channel in front} : {, facing a channel}}]"
}

# Keep-outs
# No row may come within the flow's macro halo, and the channel in front of
# every pin edge needs a soft blockage at its mouth.
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![info exists ::env($name)]} {
    rule keepout 0 "$name is not given"
  }
}
if {[info exists ::env(MACRO_ROWS_HALO_X)] && [info exists ::env(MACRO_ROWS_HALO_Y)]} {
  set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) - 1}]
  set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu) - 1}]
  set intruding {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x \
          && [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
        lappend intruding "[$row getName] at [$inst getName]"
      }
    }
  }
  rule keepout_rows [expr {[llength $intruding] == 0}] \
    "[llength $intruding] rows inside a macro halo of $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um [lrange $intruding 0 2]"
}
set open_mouths 0
set closed {}
foreach inst $macros {
  set box [$inst getBBox]
  set front_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] + $dbu : [$box xMin] - $dbu}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= $front_x && [$area xMax] >= $front_x \
        && [$area yMin] >= [$box yMax] - 1} {
      # The mouth must be open: no macro may cover its blockage.
      set covered 0
      foreach other $macros {
        set obox [$other getBBox]
        if {[$obox xMin] < [$area xMax] && [$obox xMax] > [$area xMin] \
            && [$obox yMin] < [$area yMax] && [$obox yMax] > [$area yMin]} {
          set covered 1
        }
      }
      if {!$covered} {
        set found 1
      }
    }
  }
  if {$found} {
    incr open_mouths
  } else {
    lappend closed [$inst getName]
  }
}
rule keepout_channels [expr {[llength $closed] == 0}] \
  "$open_mouths of [llength $macros] pin channels have an open mouth with a soft blockage[expr {[llength $closed] ? " (missing: $closed)" : ""}]"

# Pins
# Each group must lie on its side and on that side's layers. The west and
# east groups must also keep their order along the edge.
set sides [dict create \
  west  {layers {M4 M6} groups {{rx_flit_*} {tx_flit_*} {clk_ra clk_rb phy_rate_*}}} \
  east  {layers {M4 M6} groups {{m2s_*} {s2m_*}}} \
  north {layers {M5 M7} groups {{ahb_* clk_fab} {clk_scan test_mode} {scan_*} {rst_*}}}]
set spans [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group ""
  dict for {side spec} $sides {
    foreach patterns [dict get $spec groups] {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set group [list $side $patterns]
        }
      }
    }
  }
  if {$group eq ""} {
    rule "pins $name" 0 "belongs to no group"
    continue
  }
  set placement [lindex [$bterm getBPins] 0]
  if {$placement eq "" || [$placement getPlacementStatus] eq "NONE"} {
    lappend unplaced $name
    continue
  }
  set box [$placement getBBox]
  set layer [[[lindex [$placement getBoxes] 0] getTechLayer] getName]
  switch [lindex $group 0] {
    west  { set on_side [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_side [expr {[$box xMax] == [$die xMax]}] }
    north { set on_side [expr {[$box yMax] == [$die yMax]}] }
  }
  set along [expr {[lindex $group 0] eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {![dict exists $spans $group]} {
    dict set spans $group [list 0 0 1e12 -1e12 {}]
  }
  lassign [dict get $spans $group] count wrong low high layers
  incr count
  if {!$on_side || [lsearch -exact [dict get $sides [lindex $group 0] layers] $layer] < 0} {
    incr wrong
  }
  if {[lsearch -exact $layers $layer] < 0} {
    lappend layers $layer
  }
  dict set spans $group [list $count $wrong [expr {min($low, $along)}] [expr {max($high, $along)}] $layers]
}
rule pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] pins unplaced [lrange $unplaced 0 4]"
dict for {group figures} $spans {
  lassign $figures count wrong low high layers
  rule "pins [lindex $group 1]" [expr {$wrong == 0}] \
    "$count on the [lindex $group 0] edge on [join [lsort $layers] /] from [um $low] to [um $high] um, $wrong off side or layer"
}

proc span_of {side patterns} {
  if {[dict exists $::spans [list $side $patterns]]} {
    return [dict get $::spans [list $side $patterns]]
  }
  return {}
}
set field_top 1e12
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set field_top [expr {min($field_top, [[$inst getBBox] yMax])}]
  }
}
set receive [span_of west {rx_flit_*}]
set transmit [span_of west {tx_flit_*}]
set rate [span_of west {clk_ra clk_rb phy_rate_*}]
set m2s [span_of east {m2s_*}]
set s2m [span_of east {s2m_*}]
if {$receive eq {} || $transmit eq {} || $rate eq {} || $m2s eq {} || $s2m eq {}} {
  rule pins_order 0 "a west or east group has no placed pin"
} else {
  set west_order [expr {[lindex $transmit 2] >= $field_top && [lindex $rate 2] > [lindex $transmit 3] \
    && [lindex $receive 2] > [lindex $rate 3]}]
  rule pins_west_order $west_order \
    "tx_flit from [um [lindex $transmit 2]] above the replay field top at [um $field_top], rate pins above tx_flit, rx_flit above them"
  rule pins_east_order [expr {[lindex $m2s 2] > [lindex $s2m 3]}] \
    "m2s from [um [lindex $m2s 2]] um above s2m, which ends at [um [lindex $s2m 3]] um"
}

# Routing layers
# The flow's settings must stay within M1 to M7 and use M7, and no wire in
# the database may lie above M7.
set top_level [[$tech findLayer M7] getRoutingLevel]
set settings_ok 1
set settings {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($name)] || [$tech findLayer $::env($name)] eq "NULL"} {
    set settings_ok 0
    lappend settings "$name missing"
    continue
  }
  set level [[$tech findLayer $::env($name)] getRoutingLevel]
  lappend settings "$name $::env($name)"
  if {$level < 1 || $level > $top_level} {
    set settings_ok 0
  }
}
if {$settings_ok && [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] != $top_level} {
  set settings_ok 0
}
if {[$block getMaxRoutingLayer] > $top_level} {
  set settings_ok 0
  lappend settings "database limit at level [$block getMaxRoutingLayer]"
}
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
rule routing_layers [expr {$settings_ok && $high_wires == 0}] \
  "[join $settings {, }], $high_wires supply shapes above M7"

# Scan chains
# Each chain runs from scan_in[i] through SI and QN pins to scan_out[i],
# past any buffers, and all its flops hang on one clock root.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock_input NULL
    foreach pin $inputs {
      if {[$pin getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {A CLK}} {
        set clock_input $pin
      }
    }
    if {[regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]] && $clock_input ne "NULL"} {
      set net [$clock_input getNet]
      continue
    }
    return "cell [$inst getName]"
  }
  return "unresolved"
}

proc next_scan_stage {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
  }
  return {}
}

if {![file exists $project/flow/scan.tcl]} {
  puts "NOTE scan_chains: flow/scan.tcl is not in the project yet, so chains are not judged"
} else {
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set chains 0
  set longest 0
  set problems {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    incr chains
    set length 0
    set roots {}
    set stage [next_scan_stage [$bterm getNet]]
    while {[lindex $stage 0] eq "flop" && $length <= [dict size $scan_flops]} {
      set inst [lindex $stage 1]
      dict incr scan_flops [$inst getName]
      incr length
      set root [clock_root [$inst findITerm CLK]]
      if {[lsearch -exact $roots $root] < 0} {
        lappend roots $root
      }
      set stage [next_scan_stage [[$inst findITerm QN] getNet]]
    }
    if {[lindex $stage 0] ne "port" || [[lindex $stage 1] getName] ne "scan_out\[$index\]"} {
      lappend problems "chain $index does not reach scan_out\[$index\]"
    }
    if {[llength $roots] > 1} {
      lappend problems "chain $index spans clock roots $roots"
    }
    if {$length > 800} {
      lappend problems "chain $index holds $length flops"
    }
    set longest [expr {max($longest, $length)}]
  }
  set orphans 0
  dict for {name visits} $scan_flops {
    if {$visits != 1} {
      incr orphans
    }
  }
  if {$orphans} {
    lappend problems "$orphans scan flops on no chain or on several"
  }
  rule scan_chains [expr {$chains > 0 && [llength $problems] == 0}] \
    "$chains chains over [dict size $scan_flops] scan flops, longest $longest (800 at most)[expr {[llength $problems] ? "; [join [lrange $problems 0 3] {; }]" : ""}]"
}

puts "floorplan_check: $failures failed"
exit [expr {$failures ? 1 : 0}]
