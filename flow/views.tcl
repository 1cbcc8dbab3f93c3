# Hand-off views of the routed block: LEF, netlist, pin order, spare list,
# SDC and SPEF (VIEW_STEP abstract), the shift-mode SDC (VIEW_STEP shift), and a
# Liberty model for one corner a session (VIEW_STEP liberty, VIEW_CORNER
# ss, tt or ff)

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set ::clock_tree_built 1
set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $views_dir
set view_sdc $views_dir/$design.views.sdc

# the scan shift constraints as the router reads them, in a session of their own
if {$::env(VIEW_STEP) eq "shift"} {
  read_db $final_dir/$design.odb
  read_sdc $::env(VIEW_SHIFT_SDC)
  set_wire_parasitics
  write_sdc $views_dir/$design.shift.sdc
  exit 0
}

if {$::env(VIEW_STEP) eq "abstract"} {
  read_db $final_dir/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $final_dir/$design.v $views_dir/$design.v
  file copy -force $final_dir/$design.spef $views_dir/$design.spef

  # The functional constraints as the router reads them, and a copy for the
  # timing models without driving cells, derates and case analysis. The
  # chip-level run applies its own drivers and derates, and the scan enable
  # needs its arcs in the models.
  read_sdc $::env(VIEW_SDC)
  set_wire_parasitics
  write_sdc $views_dir/$design.sdc
  set in [open $views_dir/$design.sdc]
  set out [open $view_sdc w]
  set dropped 0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(set_driving_cell|set_timing_derate|set_case_analysis) } $line]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  puts "views: $dropped driving cell, derate and case analysis lines left out of [file tail $view_sdc]"

  # pin order: side, then position along it
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set layer [[$box getTechLayer] getName]
        if {$x <= [$die xMin] + 1000} {
          set side west; set position $y
        } elseif {$x >= [$die xMax] - 1000} {
          set side east; set position $y
        } elseif {$y >= [$die yMax] - 1000} {
          set side north; set position $x
        } elseif {$y <= [$die yMin] + 1000} {
          set side south; set position $x
        } else {
          set side top; set position $x
        }
        lappend pins [list $side $position [$bterm getName] [string tolower [$bterm getIoType]] $layer \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        break
      }
    }
  }
  set fh [open $views_dir/$design.pins w]
  puts $fh "# side name direction layer x_um y_um, west and east from south, north and south from west"
  foreach side {west east north south top} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
      lassign $pin side position name direction layer x y
      puts $fh [format "%-5s %-24s %-6s %-3s %9.3f %9.3f" $side $name $direction $layer $x $y]
    }
  }
  close $fh

  # Spare cells for a metal-only fix: location of the cell's origin, and
  # for a flop its clock and the tree net that it hangs on
  # A metal-only fix lists the spares that it used; every other spare is free.
  set used {}
  if {[info exists ::env(VIEW_USED_SPARES)] && $::env(VIEW_USED_SPARES) ne ""} {
    set list_file [open $::env(VIEW_USED_SPARES)]
    foreach line [split [read $list_file] "\n"] {
      if {[string trim $line] ne "" && ![string match "#*" $line]} {
        lappend used [string trim $line]
      }
    }
    close $list_file
  }
  set clock_names {clk clk apb_pclk_i pclk}
  set fh [open $views_dir/$design.spares w]
  puts $fh "# instance cell x_um y_um orientation clock clock_net use"
  set spares 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match $spare_prefix* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set clock -
    set clock_net -
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      if {$net eq "NULL"} {
        puts "Error: spare flop [$inst getName] has no clock"
        exit 1
      }
      set clock_net [$net getName]
      set clock [dict get $clock_names [scan_clock_root $clock_pin]]
    }
    set use [expr {[lsearch -exact $used [$inst getName]] >= 0 ? "used" : "free"}]
    puts $fh [format "%-28s %-22s %9.3f %9.3f %-3s %-4s %-24s %s" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] $clock $clock_net $use]
    incr spares
  }
  close $fh
  if {$spares == 0} {
    puts "Error: no spare cells in $final_dir/$design.odb"
    exit 1
  }
  set missing [lmap name $used {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
  if {[llength $missing] > 0} {
    puts "Error: used spares not in the layout: $missing"
    exit 1
  }
  puts "views: $spares spare cells listed in $design.spares, [llength $used] used"
  exit 0
}

# one corner's timing model, from the routed parasitics
set corner $::env(VIEW_CORNER)
read_db $final_dir/$design.odb
read_sdc $view_sdc
set_wire_parasitics
read_spef $final_dir/$design.spef
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
