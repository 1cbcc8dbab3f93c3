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
  read_sdc [file join [file dirname $sdc_file] $mode.sdc]
  estimate_parasitics -placement
} else {
  read_spef $spef
  read_sdc [file join [file dirname $sdc_file] $mode.sdc]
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
  set name [bare [get_full_name $pin]]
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
  lappend rows [list [expr {double($slack)}] $class $start_name $end_name $from_clock $to_clock]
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
close $fh
puts "paths: [llength $rows] endpoints written to $report"
