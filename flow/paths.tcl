# Worst endpoints of the routed block by path class, one corner and mode a session

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

set mode $::env(PATHS_MODE)
set check $::env(PATHS_CHECK)
set layout $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set report $::env(PATHS_REPORT)
set listed 20
set near 20.0

# The mode's constraints of this level: the speed grade's func_fast.sdc
# beside its flow_fast.sdc, and the shared shift.sdc
set level_suffix [regsub {^flow} [file rootname [file tail $sdc_file]] ""]
set mode_sdc [file join [file dirname $sdc_file] $mode$level_suffix.sdc]
if {![file exists $mode_sdc]} {
  set mode_sdc [file join [file dirname $sdc_file] $mode.sdc]
}

# Parasitics come before the constraints, since the feedthrough bounds
# are measured when the constraints are read.
if {[file extension $layout] eq ".def"} {
  read_physical_libraries
  read_def $layout
} else {
  read_db $layout
}
set_wire_parasitics
# "placement" times a layout before routing on placement estimates
if {$spef eq "placement"} {
  read_sdc $mode_sdc
  estimate_parasitics -placement
} else {
  read_spef $spef
  read_sdc $mode_sdc
}

proc bare {name} {
  string map {\\ {}} $name
}

proc clock_name {clock} {
  if {$clock eq ""} {
    return none
  }
  get_full_name $clock
}

# unit of an endpoint or startpoint pin, port or register
proc unit_of {pin} {
  global instance_prefix
  set name [bare [get_full_name $pin]]
  if {$instance_prefix ne "" && [string first $instance_prefix $name] == 0} {
    set name [string range $name [string length $instance_prefix] end]
  }
  if {[get_property $pin is_port]} {
    return port
  }
  foreach {pattern unit} {
    {^u_acc1\.g_lane\[\d+\]\.data_q} acc1_read
    {^u_acc1\.}                    acc1
    {^u_acc2\.g_lane\[\d+\]\.out_q} out_q
    {^u_acc2\.g_lane\[\d+\]\.data_q} acc2_read
    {^u_acc2\.}                    acc2
    {^u_msg_bank\..*u_macro/}      msg_macro
    {^u_msg_bank\.}                msg_bank
    {^u_mid_bank\..*u_macro/}      mid_macro
    {^u_mid_bank\.}                mid_bank
    {^u_idx_table\..*u_macro/}     idx_macro
    {^u_idx_table\.}               idx_table
    {^u_seq_ctrl\.}                seq_ctrl
    {^u_in_asm\.}                  in_asm
    {^u_apb_regs\.}                apb_regs
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# classes of the closure record by the endpoint's register, first match wins
proc path_class {start end from to from_clock to_clock} {
  if {[string match */SE $end]} {
    return "scan enable"
  }
  if {[string match *scan_in* $start] || [string match *scan_out* $end] || [string match */SI $end]} {
    return scan
  }
  if {$from eq "port" && $to eq "port"} {
    return "ports, feedthrough"
  }
  if {$from eq "port" || $to eq "port"} {
    return ports
  }
  if {$from_clock ne $to_clock} {
    return crossings
  }
  switch -- $to {
    acc1 - acc2 {
      return "accumulator loop"
    }
    acc1_read {
      return "message read to acc1"
    }
    acc2_read {
      return "intermediate read to acc2"
    }
    out_q {
      return "acc2 to output register"
    }
    mid_bank - mid_macro {
      return "acc1 to intermediate write"
    }
    msg_bank - msg_macro {
      if {$from in {idx_macro idx_table seq_ctrl}} {
        return "index gather to message macros"
      }
      return "input to message macros"
    }
    idx_table - idx_macro {
      return "index table"
    }
  }
  return other
}

# every endpoint's worst path
set min_max [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from_clock [clock_name [get_property $path startpoint_clock]]
  set to_clock [clock_name [get_property $path endpoint_clock]]
  set start_name [bare [get_full_name $start]]
  set end_name [bare [get_full_name $end]]
  set from [unit_of $start]
  set to [unit_of $end]
  set class [path_class $start_name $end_name $from $to $from_clock $to_clock]
  lappend rows [list [expr {double($slack)}] $class $start_name $end_name $from_clock $to_clock $to]
}
if {[llength $rows] == 0} {
  puts "paths: no timed endpoints in $mode at $corners"
  exit 1
}
set rows [lsort -real -index 0 $rows]

set fh [open $report w]
puts $fh "# $check, mode $mode, corner $corners, [llength $rows] endpoints, parasitics [file tail $spef]"
puts $fh "# worst $listed endpoints: slack_ps class startpoint endpoint launch capture"
foreach row [lrange $rows 0 [expr {$listed - 1}]] {
  lassign $row slack class start end from_clock to_clock
  puts $fh [format "%8.1f  %-28s %s -> %s (%s -> %s)" $slack "\"$class\"" $start $end $from_clock $to_clock]
}
puts $fh "# by class: worst_ps endpoints within_${near}_ps class"
set classes [lsort -unique [lmap row $rows {lindex $row 1}]]
foreach class $classes {
  set members [lsearch -all -inline -index 1 $rows $class]
  set worst [lindex [lindex $members 0] 0]
  set close 0
  foreach row $members {
    if {[lindex $row 0] < $near} {
      incr close
    }
  }
  puts $fh [format "%8.1f %6d %6d  %s" $worst [llength $members] $close $class]
}

# the class "other" by the endpoint's unit
set others [lsearch -all -inline -index 1 $rows other]
if {[llength $others] > 0} {
  puts $fh "# other by unit: worst_ps endpoints within_${near}_ps unit, worst endpoint"
  foreach unit [lsort -unique [lmap row $others {lindex $row 6}]] {
    set members [lsearch -all -inline -index 6 $others $unit]
    set close [llength [lmap row $members {expr {[lindex $row 0] < $near ? 1 : [continue]}}]]
    set first [lindex $members 0]
    puts $fh [format "%8.1f %6d %6d  %s, %s" [lindex $first 0] [llength $members] $close $unit [lindex $first 3]]
  }
}

# The accumulator loop's worst path by part: the launching flop's clock
# to Q, the mask (cells before the first one that data_q reaches), the
# adder, the select into D, and the setup time, with the clock skew.
set loops [lsearch -all -inline -index 1 $rows "accumulator loop"]
if {$check eq "setup" && [llength $loops] > 0} {
  lassign [lindex $loops 0] slack class start end
  set end_pin [get_pins [string map {[ \\[ ] \\]} $end]]
  set path [lindex [find_timing_paths -path_delay max -to $end_pin] 0]
  set points [get_property $path points]
  set times {}
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    lappend times [get_property $point arrival]
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  # Points alternate from the launching flop's Q: a cell's input, then its
  # output. The adder starts at the first cell that data_q reaches on any input.
  set adder_start -1
  for {set i 1} {$i < [llength $points] - 1} {incr i 2} {
    set cell [get_cells -of_objects [get_property [lindex $points $i] pin]]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    foreach startpoint [get_fanin -to $inputs -startpoints_only -flat] {
      if {[string match *data_q* [get_full_name $startpoint]]} {
        set adder_start $i
        break
      }
    }
    if {$adder_start >= 0} {
      break
    }
  }
  set last [expr {[llength $points] - 1}]
  set select_start [expr {$last - 2}]
  with_output_to_variable text {
    report_checks -path_delay max -to $end_pin -format full_clock_expanded -digits 3
  }
  set start_cell [lindex $cells 0]
  set end_cell [lindex $cells $last]
  set launch_clock ""
  set capture_clock ""
  set setup_time ""
  set uncertainty ""
  set pessimism 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+library setup time} $line -> value]} {
      set setup_time [expr {-$value}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock uncertainty} $line -> value]} {
      set uncertainty [expr {-$value}]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> value]} {
      set pessimism $value
    } elseif {[regexp {([\d.]+)\s+\^\s+(\S+)/CLK \(} $line -> at clock_cell]} {
      if {$clock_cell eq $start_cell && $launch_clock eq ""} {
        set launch_clock $at
      } elseif {$clock_cell eq $end_cell} {
        set capture_clock $at
      }
    }
  }
  if {$adder_start < 0 || $setup_time eq "" || $launch_clock eq "" || $capture_clock eq ""} {
    puts "paths: the loop's path by part could not be read from $end"
    exit 1
  }
  set capture_clock [expr {$capture_clock - [get_property [get_clocks clk] period]}]
  puts $fh "# accumulator loop, worst path by part (ps): $start -> $end"
  puts $fh [format "#   launch clock %.1f, capture clock %.1f (skew %.1f), uncertainty %.1f, pessimism removed %.1f" \
    $launch_clock $capture_clock [expr {$capture_clock - $launch_clock}] $uncertainty $pessimism]
  puts $fh [format "#   clock to Q %6.1f  %s" [expr {[lindex $times 0] - $launch_clock}] $start_cell]
  puts $fh [format "#   mask       %6.1f  %d cells" [expr {[lindex $times [expr {$adder_start - 1}]] - [lindex $times 0]}] [expr {($adder_start - 1) / 2}]]
  puts $fh [format "#   adder      %6.1f  %d cells" [expr {[lindex $times [expr {$select_start}]] - [lindex $times [expr {$adder_start - 1}]]}] [expr {($select_start - $adder_start + 1) / 2}]]
  puts $fh [format "#   select     %6.1f  %s" [expr {[lindex $times $last] - [lindex $times $select_start]}] [lindex $cells [expr {$last - 1}]]]
  puts $fh [format "#   setup      %6.1f" $setup_time]
  puts $fh [format "#   slack      %6.1f" $slack]
}
close $fh
puts "paths: [llength $rows] endpoints written to $report"
