# ECO comparison: the held nets and cells of a database, or every register
# endpoint's worst slack on one layout, mode and corner

proc compare_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc bare {name} {
  string map {\\ {}} $name
}

set step [compare_env COMPARE_STEP]
set output [compare_env COMPARE_OUT]
file delete -force $output

# ---------------------------------------------------------------- held

# Held are the nets with dont_touch (APB and scan-enable feedthroughs, the
# forwarded pclk) and their cells, and each macro's clock feed: the net on
# its clk pin and the buffers back to the tree net where the feed branches
# off. That branch net is held too, since it carries the wire to the feed.
if {$step eq "held"} {
  set database [compare_env COMPARE_DB]
  if {[file extension $database] ne ".odb" || ![file readable $database]} {
    puts "Error: cannot read database $database"
    exit 1
  }
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    puts "Error: no design in $database"
    exit 1
  }

  set rows {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] && ![$net isSpecial]} {
      lappend rows [list held_net [$net getName]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend rows [list held_cell [$inst getName]]
    }
  }

  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match fakeram7_* [[$inst getMaster] getName]]} {
      continue
    }
    incr macros
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      puts "Error: [$inst getName] has no clock net"
      exit 1
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      set driver "NULL"
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$depth > 0 && [llength $loads] > 1} {
        lappend rows [list macro_clock_branch [$net getName]]
        break
      }
      lappend rows [list macro_clock_net [$net getName]]
      if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
        puts "Error: the clock feed of [$inst getName] reaches [$net getName], which no buffer drives"
        exit 1
      }
      lappend rows [list macro_clock_cell [$driver getName]]
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} {
        puts "Error: [$driver getName] has no input net"
        exit 1
      }
    }
    if {$depth == 16} {
      puts "Error: the clock feed of [$inst getName] has no branch within 16 buffers"
      exit 1
    }
  }
  if {$macros == 0} {
    puts "Error: no fakeram macro in $database"
    exit 1
  }

  set rows [lsort -unique $rows]
  set fh [open $output.part w]
  puts $fh "# held nets and cells of $database, $macros macros; kind and name"
  foreach row $rows {
    puts $fh [join [list [lindex $row 0] [bare [lindex $row 1]]] "\t"]
  }
  close $fh
  file rename -force $output.part $output
  set counts [dict create]
  foreach row $rows {
    dict incr counts [lindex $row 0]
  }
  puts "held: [llength $rows] names written to $output ([join [lmap {kind count} $counts {expr {"$count $kind"}}] {, }])"
  exit 0
}

if {$step ne "slack"} {
  puts "Error: COMPARE_STEP must be held or slack, not $step"
  exit 1
}

# ---------------------------------------------------------------- slack

# one corner: setup at ss, hold at ff
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] read_layout.tcl]
set ::clock_tree_built 1
if {[llength $corners] != 1} {
  puts "Error: endpoint slack is timed one corner to a session; set VIEW_CORNER"
  exit 1
}
set corner [lindex $corners 0]
set check [dict get {ss setup ff hold} $corner]
set min_max [dict get {setup max hold min} $check]

set layout [compare_env COMPARE_LAYOUT]
set spef [compare_env COMPARE_SPEF]
set sdc [compare_env COMPARE_SDC]
set mode [file rootname [file tail $sdc]]
foreach file [list $layout $spef $sdc] {
  if {![file readable $file]} {
    puts "Error: cannot read $file"
    exit 1
  }
}

# Parasitics come before the constraints, since the feedthrough bounds
# are measured when the constraints are read.
if {[file extension $layout] eq ".def"} {
  read_physical_libraries
  read_def $layout
} else {
  read_db $layout
}
if {[ord::get_db_block] eq "NULL"} {
  puts "Error: no design in $layout"
  exit 1
}
set_wire_parasitics
read_spef $spef
read_sdc $sdc

# Drivers with loads but no parasitics are counted; the comparison
# fails on any, since their slack would be optimistic.
if {[catch {unannotated_drivers} unannotated]} {
  puts "Error: $unannotated"
  exit 1
}

# every register endpoint's worst path; an endpoint in two path groups
# keeps the lower slack
set paths [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1]
set worst [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    continue
  }
  set name [bare [get_full_name $end]]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
if {[dict size $worst] == 0} {
  puts "Error: no register endpoint timed in $mode at $corner"
  exit 1
}

# registers without any timed endpoint, which the comparison would miss
set timed [dict create]
foreach name [dict keys $worst] {
  dict set timed [string range $name 0 [expr {[string last / $name] - 1}]] 1
}
set untimed {}
foreach register [all_registers] {
  set name [bare [get_full_name $register]]
  if {![dict exists $timed $name]} {
    lappend untimed $name
  }
}

set fh [open $output.part w]
puts $fh "# endpoints [dict size $worst], mode $mode, corner $corner, check $check, unannotated $unannotated, untimed [llength $untimed], layout $layout, parasitics $spef"
foreach name [lsort $untimed] {
  puts $fh "# untimed\t$name"
}
puts $fh "# endpoint\tslack_ps"
foreach name [lsort [dict keys $worst]] {
  puts $fh [format "%s\t%.1f" $name [dict get $worst $name]]
}
close $fh
file rename -force $output.part $output
puts "slack: [dict size $worst] register endpoints of $mode at $corner ($check) written to $output, $unannotated drivers without parasitics, [llength $untimed] registers untimed"
