# Replay field along the south edge, staging block above its east end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density $::env(PLACE_DENSITY)
set step [[odb::dbIntProperty_find $block grid_step_x] getValue]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {
    string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# What belongs beside a group of macros: the registers on their signal pins,
# directly or behind one gate (a read mux or a write-buffer mux), the logic
# fed only by those registers (syndrome and correction), and room for five
# hold buffers on every macro input. Returns the cell area and the number of
# nets that leave the group.
proc channel_content {macros} {
  set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
  set members [dict create]
  foreach macro $macros {
    dict set members [$macro getName] $macro
  }
  set area 0.0
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] eq "CLOCK"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set area [expr {$area + 5 * [area_um2 $hold_buffer]}]
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          dict set members [$inst getName] $inst
          continue
        }
        foreach pin [$inst getITerms] {
          set far [$pin getNet]
          if {$pin eq $other || $far eq "NULL" || [$far getSigType] ne "SIGNAL"} {
            continue
          }
          foreach end [$far getITerms] {
            set register [$end getInst]
            if {[[$register getMaster] isSequential] && ![[$register getMaster] isBlock]} {
              dict set members [$register getName] $register
              dict set members [$inst getName] $inst
            }
          }
        }
      }
    }
  }

  set frontier [dict values $members]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach load [[$out getNet] getITerms] {
          set cell [$load getInst]
          set master [$cell getMaster]
          if {[dict exists $members [$cell getName]] || [$master isSequential] || [$master isBlock]} {
            continue
          }
          set closed 1
          foreach in [$cell getITerms] {
            if {![$in isInputSignal] || [$in getNet] eq "NULL"} {
              continue
            }
            set fed 0
            foreach driver [[$in getNet] getITerms] {
              if {[$driver isOutputSignal] && [dict exists $members [[$driver getInst] getName]]} {
                set fed 1
              }
            }
            if {!$fed} {
              set closed 0
              break
            }
          }
          if {$closed} {
            dict set members [$cell getName] $cell
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }

  set leaving [dict create]
  dict for {name inst} $members {
    if {![[$inst getMaster] isBlock]} {
      set area [expr {$area + [area_um2 [$inst getMaster]]}]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] eq "CLOCK"} {
        continue
      }
      set outside [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {![dict exists $members [[$other getInst] getName]]} {
          set outside 1
        }
      }
      if {$outside} {
        dict set leaving [$net getName] 1
      }
    }
  }
  return [list $area [dict size $leaving]]
}

# Channel width on the placement grid. The content must fit at the placement
# density. Where the leaving nets run out along the channel, as the replay
# slices' do, three quarters of its M3, M5 and M7 tracks must carry them too
# (the rest is straps and the channel's own wiring).
proc channel_width {macros height along} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set step [[odb::dbIntProperty_find $block grid_step_x] getValue]
  lassign [channel_content $macros] content leaving
  set width [expr {$content / ($height / double($dbu)) / $::env(PLACE_DENSITY) * $dbu}]
  if {$along} {
    set tracks 0.0
    foreach layer {M3 M5 M7} {
      set tracks [expr {$tracks + double($dbu) / [[$tech findLayer $layer] getPitchX]}]
    }
    set width [expr {max($width, $leaving / (0.75 * $tracks) * $dbu)}]
  }
  set width [expr {int(ceil($width / $step)) * $step}]
  puts [format "Macros: channel for %s holds %.1f um2 and %d leaving nets, %.3f um wide" \
    [join [lmap m $macros {$m getName}] ", "] $content $leaving [expr {$width / double($dbu)}]]
  return $width
}

proc input_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -orientation $orientation -exact
}

set replay [macros_of fakeram_256x128]
set staging [macros_of fakeram7_64x256]
if {[llength $replay] != 5 || [llength $staging] != 4} {
  utl::error FLW 910 "Expected five fakeram_256x128 and four fakeram7_64x256, found [llength $replay] and [llength $staging]"
}

# Replay field
# A single macro and then two facing pairs, from the west edge. The pins are
# on the west edge in R0, so the west macro of a pair is mirrored, and so is
# the single, whose channel lies between it and the first pair. The single
# stands at the west end so that no channel's mouth lies under the staging
# block, which stands above the field's east end (placement 5 had the single
# at the east end, under the staging block, and overflowed at that corner).
set replay_width [[[lindex $replay 0] getMaster] getWidth]
set replay_height [[[lindex $replay 0] getMaster] getHeight]
set x [$core xMin]
set y [$core yMin]
set channels {}
set single [lindex $replay 4]
set channel [channel_width [list $single] $replay_height 1]
place_at $single $x $y MY
lappend channels [list [expr {$x + $replay_width}] $y [expr {$x + $replay_width + $channel}] [expr {$y + $replay_height}]]
set x [expr {$x + $replay_width + $channel}]
foreach {west east} [lrange $replay 0 3] {
  set channel [channel_width [list $west $east] $replay_height 1]
  place_at $west $x $y MY
  lappend channels [list [expr {$x + $replay_width}] $y [expr {$x + $replay_width + $channel}] [expr {$y + $replay_height}]]
  set x [expr {$x + $replay_width + $channel}]
  place_at $east $x $y R0
  set x [expr {$x + $replay_width}]
}
set field_east $x
set field_top [expr {$y + $replay_height}]

# Channel above the field
# The logic east of the field (s2m registers and header queues) and the
# staging block's lower mouth reach the packer west of the staging block
# through a channel between the field and the staging block. Placement 5 had
# none: 677 nets joined cells east of the field to cells west of the staging
# block (counted on its placed database), and global routing overflowed by
# 756 at that corner. They run along it on M4 and M6, of whose tracks three
# quarters are theirs.
set crossing_nets 677
set tracks 0.0
foreach layer {M4 M6} {
  set tracks [expr {$tracks + double($dbu) / [[[[ord::get_db] getTech] findLayer $layer] getPitch]}]
}
set above_field [expr {int(ceil($crossing_nets / (0.75 * $tracks) * $dbu / $step)) * $step}]
puts [format "Macros: channel above the field carries %d nets, %.3f um high" \
  $crossing_nets [expr {$above_field / double($dbu)}]]

# East port column
# The port registers sit behind at most two buffers or inverters. They and
# one port buffer each (the same BUFx2 as the hold buffers) fill a column
# the height of the core at the placement density.
set port_area 0.0
set port_flops [dict create]
set port_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
foreach bterm [$block getBTerms] {
  if {![string match m2s_* [$bterm getName]] && ![string match s2m_* [$bterm getName]]} {
    continue
  }
  set port_area [expr {$port_area + [area_um2 $port_buffer]}]
  set nets [list [$bterm getNet]]
  for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          dict set port_flops [$inst getName] $inst
        } elseif {![$master isBlock] && [input_count $inst] == 1} {
          foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
dict for {name inst} $port_flops {
  set port_area [expr {$port_area + [area_um2 [$inst getMaster]]}]
}
set core_height [expr {[$core yMax] - [$core yMin]}]
set column [expr {int(ceil($port_area / ($core_height / double($dbu)) / $density * $dbu / $step)) * $step}]
puts [format "Macros: east port column holds %.1f um2 in %d flops, %.3f um wide" \
  $port_area [dict size $port_flops] [expr {$column / double($dbu)}]]

# Staging block
# Bank 0 is the lower row and bank 1 the upper. Each bank faces its two
# halves across the central channel, whose edges sit on the grid. Its nets
# run out along it, as the replay slices' do, so it is sized as theirs are.
# Placements 5 and 6 sized it from its content alone (12.5 um), expecting the
# nets to cross the macros on M6; global routing of placement 6 overflowed
# on M3, M5 and M7 (355, 196 and 137) at the channel's lower mouth.
set staging_width [[[lindex $staging 0] getMaster] getWidth]
set staging_height [[[lindex $staging 0] getMaster] getHeight]
set central [channel_width $staging [expr {2 * $staging_height}] 1]
set east_x [expr {([$core xMax] - $column - $staging_width) / $step * $step}]
set block_west [expr {$east_x - $central - $staging_width}]
if {$block_west < [$core xMin] + $replay_width} {
  utl::error FLW 911 "Staging block does not fit beside the east port column"
}
if {$block_west > $field_east} {
  utl::warn FLW 912 "Staging block starts east of the replay field"
}
# Bank 1 stands one vertical grid step (2.16 um, eight rows and a whole
# number of M4 tracks) above bank 0. Abutted (runs r13 and r15), the router
# left an M4 spacing marker at each upper macro's rdata[0], the lowest pin of
# its west edge, against the lower macro's obstruction; two rows (0.54 um,
# run r16) put the upper macros' M4 pins off the tracks, and the router found
# no path to them (DRT-0255).
set stack_gap [[odb::dbIntProperty_find $block grid_step_y] getValue]
foreach first {0 2} {
  set row_y [expr {$field_top + $above_field + ($first / 2) * ($staging_height + $stack_gap)}]
  place_at [lindex $staging $first] $block_west $row_y MY
  place_at [lindex $staging [expr {$first + 1}]] $east_x $row_y R0
}
set staging_bottom [expr {$field_top + $above_field}]
set central_box [list [expr {$block_west + $staging_width}] $staging_bottom \
  [expr {$block_west + $staging_width + $central}] [expr {$staging_bottom + 2 * $staging_height + $stack_gap}]]
lappend channels $central_box

# Keep-outs
# Rows are cut around every macro by the tap step's halo. The mouth of each
# channel gets a soft blockage, because the channel's pin nets leave through
# it: as deep as the channel is wide where the channel has one mouth (the
# replay channels, closed by the core's bottom edge), and half that where it
# has two (the staging channel, open to the channel above the field below it
# as well), clipped to the core's top edge. The global placer keeps out of
# it, and the legalizer may still use it. Placement 8 gave the staging
# channel's upper mouth the full 67 um, up to the core's top edge: its
# placed wire grew 7% over placement 7 (no blockage there), and global
# routing overflowed (355) at the east edge beside the staging block.
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set mouths [expr {$y1 > [$core yMin] ? 2 : 1}]
  set top [expr {min($y2 + ($x2 - $x1) / $mouths, [$core yMax])}]
  if {$top > $y2} {
    odb::dbBlockage_create $block $x1 $y2 $x2 $top
    [lindex [$block getBlockages] end] setSoft
  }
}

foreach inst [concat $replay $staging] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macros: %s at %.3f %.3f %s" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
