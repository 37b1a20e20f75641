# Core and die from the synthesized area, before ORFS builds the floorplan

proc greatest_divisor {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc common_multiple {a b} {
  return [expr {$a / [greatest_divisor $a $b] * $b}]
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synth_area [expr {$cell_area + $macro_area}]

# Placement grid
# Widths step by the site and the vertical tracks up to M5, heights by the
# row and the M4 tracks that carry the macro pins.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set step_x [$site getWidth]
foreach layer {M1 M3 M5} {
  set step_x [common_multiple $step_x [[$tech findLayer $layer] getPitchX]]
}
set step_y [common_multiple [$site getHeight] [[$tech findLayer M4] getPitchY]]

# Core shape
# Every width on the grid near the target aspect is tried, and the one whose
# rounded height lands closest to the target utilization is kept.
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set core_target [expr {$synth_area / $utilization * $dbu * $dbu}]
set width_guess [expr {sqrt($core_target / $aspect)}]

set best {}
set best_score 1e9
if {[info exists ::env(FLOORPLAN_CORE_UM)] && $::env(FLOORPLAN_CORE_UM) ne ""} {
  lassign $::env(FLOORPLAN_CORE_UM) width_um height_um
  set width [expr {round($width_um * $dbu)}]
  set height [expr {round($height_um * $dbu)}]
  if {$width % $step_x != 0 || $height % $step_y != 0} {
    utl::error FLW 902 "FLOORPLAN_CORE_UM $::env(FLOORPLAN_CORE_UM) is off the placement grid"
  }
  set reached [expr {$synth_area * $dbu * $dbu / (double($width) * $height)}]
  set best [list $width $height $reached [expr {double($height) / $width}]]
}
if {$best eq {}} {
  for {set steps [expr {int(0.85 * $width_guess / $step_x)}]} \
      {$steps <= int(1.15 * $width_guess / $step_x) + 1} {incr steps} {
    set width [expr {$steps * $step_x}]
    set height [expr {round($core_target / $width / $step_y) * $step_y}]
    set shape [expr {double($height) / $width}]
    if {$shape < 1.3 || $shape > 1.5} {
      continue
    }
    set reached [expr {$synth_area * $dbu * $dbu / (double($width) * $height)}]
    set score [expr {abs($reached - $utilization) / 0.002 + abs($shape - $aspect) / 0.1}]
    if {$score < $best_score} {
      set best_score $score
      set best [list $width $height $reached $shape]
    }
  }
}
if {$best eq {}} {
  utl::error FLW 901 "No core shape between aspect 1.3 and 1.5 fits the grid"
}
lassign $best core_width core_height reached shape

# Die margin
set grid [common_multiple $step_x $step_y]
set margin [expr {int(ceil($::env(FLOORPLAN_MARGIN) * $dbu / $grid)) * $grid}]

set to_um [expr {1.0 / $dbu}]
set ::env(CORE_AREA) [list [expr {$margin * $to_um}] [expr {$margin * $to_um}] \
  [expr {($margin + $core_width) * $to_um}] [expr {($margin + $core_height) * $to_um}]]
set ::env(DIE_AREA) [list 0 0 [expr {($core_width + 2 * $margin) * $to_um}] \
  [expr {($core_height + 2 * $margin) * $to_um}]]

# The macro script and the floorplan check read these back.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area
odb::dbIntProperty_create $block grid_step_x $step_x
odb::dbIntProperty_create $block grid_step_y $step_y

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (aspect %.3f), utilization %.2f%%" \
  $cell_area $macro_area [expr {$core_width * $to_um}] [expr {$core_height * $to_um}] \
  $shape [expr {100 * $reached}]]
puts "Floorplan: grid [expr {$step_x * $to_um}] x [expr {$step_y * $to_um}] um, die margin [expr {$margin * $to_um}] um"
