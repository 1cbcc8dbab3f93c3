# Feedthrough window at one corner: each APB bit's early and late delay
# against the forwarded clock, for balancing and for the run records

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/feedthroughs.tcl
set ::clock_tree_built 1

if {[llength $corners] != 1} {
  puts "Error: the window is timed one corner to a session; set VIEW_CORNER"
  exit 1
}
set corner [lindex $corners 0]
read_physical_libraries
read_db $::env(WINDOW_DB)
set_up_timing
set parasitics $::env(WINDOW_PARASITICS)
if {$parasitics eq "placement"} {
  refresh_timing -placement
} elseif {$parasitics eq "extract"} {
  time_extracted [file rootname $::env(WINDOW_OUT)].spef
} else {
  read_spef $parasitics
  refresh_timing
}

set hold_uncertainty 8
proc class_of {port} {
  foreach {pattern class} {
    apb_paddr_o* address apb_pwdata_o* write_data apb_prdata_o* read_data
    apb_pready_o response apb_pslverr_o response
  } {
    if {[string match $pattern $port]} {
      return $class
    }
  }
  return control
}

set lines {}
set clock_late ""
set classes [dict create]
foreach input [get_ports {apb_*_i}] {
  set name [get_full_name $input]
  if {$name eq "apb_pclk_i"} {
    continue
  }
  set port [regsub {_i(\[\d+\])?$} $name {_o\1}]
  set output [get_ports $port]
  set hold_path [find_timing_paths -from $input -to $output -path_delay min]
  set setup_path [find_timing_paths -from $input -to $output -path_delay max]
  if {[llength $hold_path] != 1 || [llength $setup_path] != 1} {
    puts "Error: $name to $port is not timed at $corner"
    exit 1
  }
  set hold [get_property $hold_path slack]
  set setup [get_property $setup_path slack]
  set early [get_property $hold_path arrival]
  set clock [expr {[get_property $hold_path required] - $hold_uncertainty}]
  set points [get_property $setup_path points]
  set late [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
  if {$clock_late eq "" || $clock > $clock_late} {
    set clock_late $clock
  }

  # pad cells on the early path and their delay
  set pads 0
  set pad_delay 0.0
  set previous ""
  foreach point [get_property $hold_path points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $pin is_port]} {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[string match feedthrough_pad_* $cell] && [get_property $pin direction] eq "output"} {
        incr pads
        set pad_delay [expr {$pad_delay + [get_property $point arrival] - $previous}]
      }
    }
    set previous [get_property $point arrival]
  }
  lappend lines [format "bit\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%.1f" $port $hold $setup $early $late $pads $pad_delay]

  set class [class_of $port]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 1e9 -1e9 -1e9 1e9 1e9]
  }
  lassign [dict get $classes $class] count early_min early_max late_max hold_min setup_min
  dict set classes $class [list [incr count] [expr {min($early_min, $early)}] [expr {max($early_max, $early)}] \
    [expr {max($late_max, $late)}] [expr {min($hold_min, $hold)}] [expr {min($setup_min, $setup)}]]
}

set fh [open $::env(WINDOW_OUT) w]
puts $fh "# feedthrough window at $corner ([string toupper $corner]), parasitics: $parasitics, layout $::env(WINDOW_DB)"
puts $fh [format "# pclk_out at apb_pclk_o: late %.1f ps; hold needs data early above %.1f ps" $clock_late [expr {$clock_late + $hold_uncertainty}]]
puts $fh "# kind\tport\thold slack\tsetup slack\tdata early\tdata late (pin to pin)\tpads\tpad delay"
foreach line $lines {
  puts $fh $line
}
dict for {class entry} $classes {
  lassign $entry count early_min early_max late_max hold_min setup_min
  puts $fh [format "class\t%s\t%d bits\tearly %.1f to %.1f ps\tlate up to %.1f ps\tworst hold %.1f ps\tworst setup %.1f ps" \
    $class $count $early_min $early_max $late_max $hold_min $setup_min]
}
close $fh
puts "window at $corner: pclk_out late [format %.1f $clock_late] ps, [llength $lines] bits written to $::env(WINDOW_OUT)"
