# Stage gate: exits non-zero on a constraint, macro, supply or scan fault

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set stage $::env(CHECK_STAGE)
set report_file $build_dir/$stage.checks.rpt
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
}

if {$stage eq "1_synth"} {
  read_verilog $build_dir/1_synth.v
  link_design $design
} else {
  read_db $build_dir/$stage.odb
}

# constraints: every SDC line must match objects, no warning on reading
with_output_to_variable sdc_log {
  read_sdc $sdc_file
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    fault "constraints: [string trim $line]"
  }
}

# every endpoint timed, every register clocked, no loops
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
# A forwarded clock's output port (apb_pclk_o) carries the clock itself and
# no data, so it is the one unconstrained endpoint that passes.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set setup_lines {}
set unconstrained_header ""
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {unconstrained endpoint} $line]} {
    set unconstrained_header $line
    continue
  }
  if {$unconstrained_header ne "" && $line in $clock_ports} {
    continue
  }
  lappend setup_lines $line
}
if {$unconstrained_header ne "" && [llength $setup_lines] > 0} {
  set setup_lines [linsert $setup_lines 0 $unconstrained_header]
}
foreach line $setup_lines {
  fault "check_setup: $line"
}

set block [ord::get_db_block]

# macros: placed, inside the core, on the grid, pins on tracks, apart
if {$stage ne "1_synth"} {
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      fault "macro $name is not placed"
      continue
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fault "macro $name is turned ([$inst getOrient]), its pins would leave their layer's direction"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      fault "macro $name is off the manufacturing grid"
    }
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || $off_track} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          set track_grid [$block findTrackGrid $layer]
          if {$track_grid eq "NULL"} {
            fault "macro $name: no tracks on [$layer getName]"
            break
          }
          set transform [odb::dbTransform]
          $transform setOrient [$inst getOrient]
          $transform setOffset [odb::Point [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]
          set pin_box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          $transform apply $pin_box
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set tracks [$track_grid getGridY]
          } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set tracks [$track_grid getGridX]
          }
          if {$centre ni $tracks} {
            fault "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
            set off_track 1
          }
        }
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box_a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set box_b [[lindex $macros $j] getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
          [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
}

# supplies: every supply pin on its net, block pins, grid connected
if {$stage ni {1_synth 2_floorplan}} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      fault "supply net $net_name is missing"
      continue
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fault "supply net $net_name has no block pin"
    }
    if {[catch {check_power_grid -net $net_name -floorplanning -error_file $build_dir/$stage.$net_name.grid.rpt} message]} {
      fault "power grid $net_name: $message"
    }
  }
}

# scan chains, once stitched
if {$stage ni {1_synth 2_floorplan 3_pdn}} {
  foreach text [scan_check_chains] {
    fault "scan: $text"
  }
}

set fh [open $report_file w]
puts $fh "stage $stage: [llength $faults] faults"
foreach text $faults {
  puts $fh $text
}
close $fh

if {[llength $faults] > 0} {
  puts "Error: stage gate $stage failed with [llength $faults] faults, see $report_file"
  foreach text [lrange $faults 0 19] {
    puts "  $text"
  }
  exit 1
}
puts "stage gate $stage passed"
