# Macro input hold: one planned delay cell at each macro input pin that
# needs one, sized by the pin's own hold slack at the fast corner

# Data, address and control inputs of every macro, clock left out
proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
        continue
      }
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# worst slack at the pin in ps, or "" for an untimed pin
proc pin_slack {iterm kind} {
  set slack [get_property [iterm_pin $iterm] slack_$kind]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# the net's driver pin, or NULL (the clock tree stage uses it too)
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# the planned cell that drives a macro pin, or NULL
proc planned_cell {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver ne "NULL" && [string match hold_macro_* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return NULL
}

proc planned_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match hold_macro_* [$inst getName]] ? $inst : [continue]}
  }
}

# Just outside the macro's halo, level with the pin, on the edge it faces
proc beside_pin {iterm master} {
  global macro_halo
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set halo [expr {int($macro_halo * [[ord::get_db_block] getDefUnits])}]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {[$macro xMin] - $halo - [$master getWidth]}]
  } else {
    set x [expr {[$macro xMax] + $halo}]
  }
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $pin_y]
}

# The upstream net takes no repair once every load on it is a planned cell.
proc hold_macro_protect {cell} {
  $cell setDoNotTouch 1
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $net setDoNotTouch 1
      continue
    }
    set others 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![string match hold_macro_* [[$load getInst] getName]]} {
        incr others
      }
    }
    $net setDoNotTouch [expr {$others == 0 && [llength [$net getBTerms]] == 0}]
  }
}

# A cell for each macro pin whose hold slack at FF is under the allowance
# and that has none yet. The first guess is the smallest cell whose
# nominal delay covers the shortfall; sizing then works from timing.
proc place_macro_hold_cells {} {
  global macro_hold_cells macro_hold_allowance
  set block [ord::get_db_block]
  set db [ord::get_db]
  set index 0
  foreach cell [planned_cells] {
    regexp {hold_macro_(\d+)$} [$cell getName] -> number
    set index [expr {max($index, $number + 1)}]
  }
  set placed {}
  foreach iterm [macro_input_pins] {
    if {[planned_cell $iterm] ne "NULL"} {
      continue
    }
    set slack [pin_slack $iterm min]
    if {$slack eq "" || $slack >= $macro_hold_allowance} {
      continue
    }
    set shortfall [expr {$macro_hold_allowance - $slack}]
    set choice [lindex $macro_hold_cells end-1]
    foreach {master delay} $macro_hold_cells {
      if {$delay >= $shortfall} {
        set choice $master
        break
      }
    }
    set upstream [$iterm getNet]
    $upstream setDoNotTouch 0
    set cell [insert_buffer -buffer_cell $choice -load_pins [iterm_pin $iterm] \
      -location [beside_pin $iterm [$db findMaster $choice]] -buffer_name hold_macro_$index -net_name hold_macro_net_$index]
    set cell [$block findInst [get_full_name $cell]]
    # the router appends a number to the names that it is given
    $cell rename hold_macro_$index
    [[$cell findITerm Y] getNet] rename hold_macro_net_$index
    lappend placed $cell
    incr index
  }
  foreach cell $placed {
    $cell setPlacementStatus PLACED
    hold_macro_protect $cell
  }
  return [llength $placed]
}

# Rounds of placing and sizing: each pin under the allowance at FF gets a
# cell if it has none, and a cell whose pin is still under it takes the
# next larger delay cell, while the pin's setup slack at SS keeps the
# margin. Rounds end when nothing changes. Returns the pins left short.
proc size_macro_hold_cells {parasitics setup_margin {rounds 6}} {
  global macro_hold_cells macro_hold_allowance
  set db [ord::get_db]
  set masters [dict keys $macro_hold_cells]
  for {set round 0} {$round < $rounds} {incr round} {
    refresh_timing $parasitics
    set placed [place_macro_hold_cells]
    set swapped 0
    foreach cell [planned_cells] {
      set load [lindex [lmap iterm [[[$cell findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set hold [pin_slack $load min]
      set setup [pin_slack $load max]
      set at [lsearch -exact $masters [[$cell getMaster] getName]]
      if {$hold eq "" || $hold >= $macro_hold_allowance || $at < 0 || $at + 1 >= [llength $masters]} {
        continue
      }
      set step [expr {[lindex $macro_hold_cells [expr {2 * $at + 3}]] - [lindex $macro_hold_cells [expr {2 * $at + 1}]]}]
      if {$setup ne "" && $setup - 2 * $step < $setup_margin} {
        continue
      }
      $cell setDoNotTouch 0
      $cell swapMaster [$db findMaster [lindex $masters $at+1]]
      $cell setDoNotTouch 1
      incr swapped
    }
    puts "macro hold: round [expr {$round + 1}], $placed cells placed, $swapped to a larger delay cell"
    if {$placed == 0 && $swapped == 0} {
      break
    }
  }
  refresh_timing $parasitics
  set short {}
  set ::macro_pins_untimed 0
  foreach iterm [macro_input_pins] {
    set hold [pin_slack $iterm min]
    if {$hold eq ""} {
      incr ::macro_pins_untimed
    } elseif {$hold < $macro_hold_allowance} {
      lappend short [list [get_full_name [iterm_pin $iterm]] $hold]
    }
  }
  return [lsort -real -index 1 $short]
}

# one line: planned cells by master, and the pins still short at FF
proc macro_hold_summary {short} {
  set counts [dict create]
  foreach cell [planned_cells] {
    dict incr counts [regsub {_ASAP7_75t_.*$} [[$cell getMaster] getName] {}]
  }
  set line "[llength [planned_cells]] planned cells ([join [lmap {master count} [lsort -stride 2 $counts] {expr {"$master $count"}}] {, }])"
  if {[llength $short] > 0} {
    lassign [lindex $short 0] pin slack
    append line ", [llength $short] pins under the allowance, worst $pin [format %.1f $slack] ps"
  } else {
    append line ", every pin within the allowance"
  }
  append line ", $::macro_pins_untimed pins without a hold check"
  return $line
}

# Repair leaves the macro pins to their planned cells. Setup repair also
# buffers for hold, so their hold checks are set aside while both run.
proc exempt_macro_pins {} {
  set pins [lmap iterm [macro_input_pins] {iterm_pin $iterm}]
  set_false_path -hold -to $pins
  return $pins
}

proc restore_macro_pins {pins} {
  unset_path_exceptions -hold -to $pins
}
