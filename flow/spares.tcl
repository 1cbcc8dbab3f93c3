# Spare cells for metal-only fixes, set among the globally placed logic
# ahead of repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]

load_stage $build_dir/4_1_global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# macros with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
      [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
  }
}

proc on_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The nearest point outside the halo of the macro that holds x y
proc off_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set step 0.5
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
      return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
    }
  }
  return [list $x $y]
}

# Logic cells: every standard cell but taps, fill and the spares. Global
# placement leaves some on the macros, where legalisation takes them off
# again. Those count for their unit's region where they stand, and for the
# tile at the nearest edge of the macro's halo, where legalisation puts them:
# counted nowhere else, three such cells under a message macro left raa_enc's
# final layout with a tile of logic and no spare group.
set logic {}
set logic_on_macros {}
set logic_moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set point [list [$inst getName] {*}[centre_um $inst]]
  if {[on_macro {*}[lrange $point 1 2]]} {
    lappend logic_on_macros $point
    # The move goes half a micron past the halo. Where the halos of two macros
    # meet, it lands in the other one, and the cell counts for no tile.
    set moved [off_macro {*}[lrange $point 1 2]]
    if {![on_macro {*}$moved]} {
      lappend logic_moved [list [lindex $point 0] {*}$moved]
    }
  } else {
    lappend logic $point
  }
}

# The port buffers go in after this stage, each beside its pin, so every
# signal pin counts as a cell at its place on the core's edge. A pin whose
# stretch of the edge is a macro's halo has no rows beside it, and its
# buffer stands elsewhere.
set pins {}
set inward 1.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0), $core_x1)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0), $core_y1)}]
  if {[on_macro [expr {min(max($x, $core_x0 + $inward), $core_x1 - $inward)}] [expr {min(max($y, $core_y0 + $inward), $core_y1 - $inward)}]]} {
    continue
  }
  lappend pins [list [$bterm getName] $x $y]
}
if {[llength $logic] == 0} {
  puts "Error: no logic cells in $build_dir/4_1_global_place.odb"
  exit 1
}

# The cell nearest the middle of a set of cells' box, which keeps the
# farthest cell of the set near, and lands the group among the cells and
# not on a macro beside them.
proc anchor {points} {
  set off_macros [lmap point $points {expr {[on_macro {*}[lrange $point 1 2]] ? [continue] : $point}}]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set middle_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  set best ""
  set best_distance 1e18
  foreach point [expr {[llength $off_macros] > 0 ? $off_macros : $points}] {
    lassign $point name x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

# The unit cell nearest the median of a set of cells. A unit of a few
# cells can have one far from the rest, which repair later pulls in, so
# the middle of their box can fall outside the box that they end in.
proc median_anchor {points} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set middle [expr {[llength $points] / 2}]
  set median_x [lindex $xs $middle]
  set median_y [lindex $ys $middle]
  set best ""
  set best_distance 1e18
  foreach point $points {
    lassign $point name x y
    if {[on_macro $x $y]} {
      continue
    }
    set distance [expr {hypot($x - $median_x, $y - $median_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  expr {$best eq "" ? [anchor $points] : $best}
}

# tiles of about spare_tile um over the core
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_tile))}]
set rows [expr {max(1, round(($core_y1 - $core_y0) / $spare_tile))}]
set tile_width [expr {($core_x1 - $core_x0) / $columns}]
set tile_height [expr {($core_y1 - $core_y0) / $rows}]
set tiles [dict create]
foreach point [concat $logic $logic_moved $pins] {
  lassign $point name x y
  set column [expr {min($columns - 1, int(($x - $core_x0) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - $core_y0) / $tile_height))}]
  dict lappend tiles [format "x%02dy%02d" $column $row] $point
}

# one group in every tile that holds logic
set groups {}
foreach tile [lsort [dict keys $tiles]] {
  set points [dict get $tiles $tile]
  if {[llength $points] < $spare_tile_min_cells} {
    continue
  }
  lappend groups [list $tile {*}[anchor $points]]
}
puts "spares: $columns x $rows tiles of [format %.2f $tile_width] x [format %.2f $tile_height] um, [llength $groups] hold logic"

# Each unit with control logic gets a group inside its placed region, the
# box around its cells. A tile's group inside the box by the margin
# serves; else the unit gets a group of its own.
set region_boxes [dict create]
foreach {unit patterns excluded} $spare_regions {
  set points {}
  foreach point [concat $logic $logic_on_macros] {
    set name [lindex $point 0]
    set taken 0
    foreach pattern $patterns {
      set taken [expr {$taken || [string match $instance_prefix$pattern $name]}]
    }
    foreach pattern $excluded {
      set taken [expr {$taken && ![string match $instance_prefix$pattern $name]}]
    }
    if {$taken} {
      lappend points $point
    }
  }
  if {[llength $points] == 0} {
    puts "Error: no cell of the unit $unit matches $patterns"
    exit 1
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
  dict set region_boxes $unit $box
  lassign $box x0 y0 x1 y1
  set inside ""
  foreach group $groups {
    lassign $group name x y
    if {$x >= $x0 + $spare_region_margin && $x <= $x1 - $spare_region_margin
        && $y >= $y0 + $spare_region_margin && $y <= $y1 - $spare_region_margin} {
      set inside $name
      break
    }
  }
  if {$inside eq ""} {
    set inside $unit
    set middle_x [expr {($x0 + $x1) / 2.0}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    if {$spare_unit_anchor eq "centre" && ![on_macro $middle_x $middle_y]} {
      lappend groups [list $unit $middle_x $middle_y]
    } elseif {$spare_unit_anchor in {centre median}} {
      lappend groups [list $unit {*}[median_anchor $points]]
    } else {
      lappend groups [list $unit {*}[anchor $points]]
    }
  }
  puts [format "spares: unit %s, %d cells in %.1f %.1f %.1f %.1f um, group %s" $unit [llength $points] {*}$box $inside]
}

# the clock nets: pclk for groups in the APB registers' region, else clk
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm apb_pclk_i] getNet]
lassign [dict get $region_boxes $spare_pclk_region] pclk_x0 pclk_y0 pclk_x1 pclk_y1

# Cells of a group in two rows, centred on its anchor; detailed placement
# then gives them legal sites. The tie cells sit in the middle of the lower row.
proc place_group {cells x y} {
  global core_x0 core_y0 core_x1 core_y1
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
  set half [expr {[llength $cells] / 2}]
  foreach row {0 1} part [list [lrange $cells 0 $half-1] [lrange $cells $half end]] {
    set width 0.0
    foreach inst $part {
      set width [expr {$width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set left [expr {min(max($x - $width / 2, $core_x0), $core_x1 - $width)}]
    set bottom [expr {min(max($y + ($row - 1) * $row_height, $core_y0), $core_y1 - 2 * $row_height)}]
    foreach inst $part {
      $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
      $inst setPlacementStatus PLACED
      set left [expr {$left + double([[$inst getMaster] getWidth]) / $dbu}]
    }
  }
}

proc new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no cell $master"
  }
  odb::dbInst_create [ord::get_db_block] $cell $name
}

set cell_count 0
set pclk_groups 0
foreach group $groups {
  lassign $group name x y
  set prefix $spare_prefix$name
  set cells {}

  set tie_low [new_inst $spare_tie_low ${prefix}_tielo]
  set tie_high [new_inst $spare_tie_high ${prefix}_tiehi]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net

  # Gates: the inputs of NAND and AOI on the high tie and the rest on the low
  # one, so each gate has a fixed output. Every output stays open.
  foreach {kind master count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      set inst_name [expr {$count > 1 ? "${prefix}_${kind}_$index" : "${prefix}_$kind"}]
      set inst [new_inst $master $inst_name]
      set net [expr {$kind in $spare_high_kinds ? $high_net : $low_net}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch 1
      lappend cells $inst
    }
  }

  # The flop holds 0 on the clock of its region and stays off the chains.
  # It is left free, since the tree builder stops on a do-not-touch sink.
  set flop [new_inst $spare_flop ${prefix}_flop]
  foreach pin {D SI SE} {
    [$flop findITerm $pin] connect $low_net
  }
  set on_pclk [expr {$x >= $pclk_x0 && $x <= $pclk_x1 && $y >= $pclk_y0 && $y <= $pclk_y1}]
  [$flop findITerm CLK] connect [expr {$on_pclk ? $pclk_net : $clk_net}]
  incr pclk_groups $on_pclk
  lappend cells $flop

  foreach inst [list $tie_low $tie_high] {
    $inst setDoNotTouch 1
  }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  set middle [expr {[llength $cells] / 2 / 2}]
  set cells [linsert $cells $middle $tie_low $tie_high]
  place_group $cells $x $y
  incr cell_count [llength $cells]
}

set summary [format "spares: %d groups of %d cells, %d cells, %d groups on pclk" \
  [llength $groups] [expr {$cell_count / [llength $groups]}] $cell_count $pclk_groups]
puts $summary
set fh [open $build_dir/4_1_spares.summary w]
puts $fh $summary
close $fh

save_stage 4_1_spares
