# Reports and the one-line summary of the stages from the clock tree on

# cells by threshold voltage, fill and taps apart
proc cell_counts {} {
  set counts [dict create LVT 0 SLVT 0 other 0 macro 0 taps 0 fill 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      dict incr counts fill
    } elseif {[string match *_SL $name]} {
      dict incr counts SLVT
    } elseif {[string match *_L $name]} {
      dict incr counts LVT
    } else {
      dict incr counts other
    }
  }
  return $counts
}

# Spread of a clock's late rise arrival over its sinks, registers, latches
# and macros alike, at the slow corner: {earliest latest spread}. Derates
# scale every arrival alike here; report_clock_latency, which sets early
# against late derates, is kept in the clock report beside it.
proc clock_spread {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    lappend pins {*}[get_pins -of_objects $macro -filter "is_clock == 1"]
  }
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  if {$latest < $earliest} {
    error "no timed sink of clock $clock"
  }
  list $earliest $latest [expr {$latest - $earliest}]
}

# worst paths and limits of a stage
proc write_stage_reports {name} {
  global build_dir
  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $build_dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/$name.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$name.limits.rpt
  report_cell_usage > $build_dir/$name.cells.rpt
}

# One line for runs.txt: slack, area, cells and whatever the stage adds.
proc write_stage_summary {name settings extra} {
  global build_dir
  set counts [cell_counts]
  set logic [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other]}]
  set cells [expr {$logic + [dict get $counts taps]}]
  set slvt_share [expr {double([dict get $counts SLVT]) / $cells}]
  with_output_to_variable area_report {
    report_design_area
  }
  set summary [format "%s  %s  %s | setup WNS %.1f ps TNS %.0f ps | hold WNS %.1f ps TNS %.0f ps | %s | cells %d: LVT %d, SLVT %d (%.1f%%), other %d, taps %d, fill %d, macros %d%s" \
    [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $name $settings \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [string trim $area_report] \
    $cells [dict get $counts LVT] [dict get $counts SLVT] [expr {100 * $slvt_share}] [dict get $counts other] \
    [dict get $counts taps] [dict get $counts fill] [dict get $counts macro] \
    [expr {$extra eq "" ? "" : " | $extra"}]]
  puts $summary
  set fh [open $build_dir/$name.summary w]
  puts $fh $summary
  close $fh
  return $slvt_share
}

# Longest delay of the _i to _o feedthroughs at the slow corner, clock
# included, from the input's first load to the output pin, as the
# constraints bound them: {delay port}
proc feedthrough_worst {} {
  set worst 0.0
  set worst_port ""
  foreach input [get_ports {apb_*_i scan_en_i}] {
    set name [get_full_name $input]
    set output [regsub {_i(\[\d+\])?$} $name {_o\1}]
    set delay 0.0
    if {$name eq "apb_pclk_i"} {
      set first [get_pins -quiet pclk_pin_buffer/A]
      if {[llength $first] == 1} {
        set delay [expr {[get_property [get_ports apb_pclk_o] arrival_max_rise] - [get_property $first arrival_max_rise]}]
      }
    } else {
      foreach path [find_timing_paths -from $input -to [get_ports $output] -path_delay max -unconstrained] {
        set points [get_property $path points]
        set delay [expr {max($delay, [get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival])}]
      }
    }
    if {$delay > $worst} {
      set worst $delay
      set worst_port $output
    }
  }
  list $worst $worst_port
}

# Worst setup slack of register paths, leaving out the feedthroughs
# (judged pin to pin above) and the forwarded clock's own check at
# apb_pclk_o, which no layout can mend.
proc worst_register_slack {} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_full_name $end] eq "apb_pclk_o" || ([get_property $start is_port] && [get_property $end is_port])} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
