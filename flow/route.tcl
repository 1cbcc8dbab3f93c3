# Routing: global route and repair (STEP global), detailed route
# (STEP detail), fill cells (STEP fill)

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/macro_hold.tcl
set ::clock_tree_built 1

# Overflow from the router's log: the total of its last congestion table,
# and of that the edges that have no free track left.
proc route_overflow {text} {
  set derated -1
  foreach line [split $text "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> derated
  }
  set hard $derated
  if {$derated > 0 && [regexp {GRT-9010\][^\n]*all have free tracks} $text]} {
    set hard 0
  }
  list $derated $hard
}

# ---------------------------------------------------------------- global
if {$::env(STEP) eq "global"} {
  load_stage $build_dir/5_cts.odb
  set_global_routing_layer_adjustment M2-M7 $route_layer_adjustment

  with_output_to_variable route_log {
    global_route -verbose -congestion_report_file $build_dir/6_1_global_route.congestion.rpt
  }
  puts $route_log
  refresh_timing -global_routing
  set first_wns [sta::worst_slack -max]
  set first_hold [sta::worst_slack -min]
  puts [format "route: after global route setup %.1f ps, hold %.1f ps" $first_wns $first_hold]

  # The feedthrough cells take the SLVT that the ECO gives them anyway,
  # so that repair and the feedthrough bound below see their real delay.
  set slvt_swapped [feedthrough_cells_to_slvt]
  puts "route: $slvt_swapped feedthrough cells swapped to SLVT"
  refresh_timing -global_routing

  # repair on global-route parasitics, the macro pins' cells sized before
  # and after it; moved cells are routed again
  run_hook repair_set_up
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  refresh_timing -global_routing
  size_macro_hold_cells -global_routing $route_setup_margin
  set exempt [exempt_macro_pins]
  if {$slvt_swap_margin ne ""} {
    puts "route: [critical_cells_to_slvt $slvt_swap_margin] cells on paths under $slvt_swap_margin ps to SLVT"
    refresh_timing -global_routing
  }
  repair_timing -setup -setup_margin $route_setup_margin
  refresh_timing -global_routing
  repair_timing -hold -hold_margin $route_hold_margin
  restore_macro_pins $exempt
  set macro_line [macro_hold_summary [size_macro_hold_cells -global_routing $route_setup_margin]]
  puts "route: $macro_line"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  global_connect
  check_placement -verbose
  refresh_timing -global_routing

  # Antennas: the kit gives no rules, so this normally finds nothing.
  set antennas [check_antennas]
  if {$antennas > 0 && $antenna_diode ne ""} {
    repair_antennas $antenna_diode -ratio_margin 10
    set antennas [check_antennas]
  }

  # overflow after the last update
  with_output_to_variable usage_log {
    global_route -start_incremental
    global_route -end_incremental -verbose -congestion_report_file $build_dir/6_1_global_route.congestion.rpt
  }
  puts $usage_log
  lassign [route_overflow $route_log] first_overflow first_hard
  lassign [route_overflow $usage_log] overflow hard_overflow
  if {$overflow < 0} {
    set overflow $first_overflow
    set hard_overflow $first_hard
  }
  regexp {GRT-9011\] ([^\n]*)} "$route_log\n$usage_log" -> tightest

  write_stage_reports 6_1_global_route
  set register_wns [worst_register_slack]
  lassign [feedthrough_worst] feedthrough feedthrough_port
  set extra [format "register paths %.1f ps, feedthrough %.1f ps (%s) | after global route setup %.1f hold %.1f | macro hold: %s | overflow %s over derated capacity, %s without free tracks | antennas %d | %s" \
    $register_wns $feedthrough $feedthrough_port $first_wns $first_hold $macro_line $overflow $hard_overflow $antennas [expr {[info exists tightest] ? $tightest : ""}]]
  write_stage_summary 6_1_global_route [format "adjustment %.2f setup margin %g hold margin %g" \
    $route_layer_adjustment $route_setup_margin $route_hold_margin] $extra
  save_stage 6_1_global_route

  if {$overflow < 0} {
    puts "Error: no overflow figure in the router's report"
    exit 1
  }
  if {$register_wns ne "" && $register_wns < $route_wns_floor} {
    puts "Error: register setup slack $register_wns ps after global route is below $route_wns_floor ps; detailed routing waits for a better placement"
    exit 1
  }
  if {$feedthrough > $feedthrough_max - $route_wns_floor} {
    puts "Error: feedthrough $feedthrough_port takes [format %.1f $feedthrough] ps pin to pin after global route, over $feedthrough_max ps by more than [expr {-$route_wns_floor}] ps"
    exit 1
  }
  if {$hard_overflow > $route_overflow_max} {
    puts "Error: global route ends with $hard_overflow gcell edges short of tracks; detailed routing would not close"
    exit 1
  }
  exit 0
}

# ---------------------------------------------------------------- detail
if {$::env(STEP) eq "detail"} {
  load_stage $build_dir/6_1_global_route.odb
  set_thread_count $route_threads
  with_output_to_variable route_log {
    detailed_route -output_drc $build_dir/6_2_route.drc.rpt -droute_end_iter $route_end_iter -verbose 1
  }
  puts $route_log
  set antennas [check_antennas -report_file $build_dir/6_2_route.antenna.rpt]
  set violations [router_violations $route_log]
  save_stage 6_2_route

  time_extracted $build_dir/6_2_route.spef
  write_stage_reports 6_2_route
  lassign [feedthrough_worst] feedthrough feedthrough_port
  set extra [format "register paths %.1f ps, feedthrough %.1f ps (%s), extracted | router violations %s | antennas %d" \
    [worst_register_slack] $feedthrough $feedthrough_port $violations $antennas]
  write_stage_summary 6_2_route "threads $route_threads iterations $route_end_iter" $extra
  if {$violations != 0} {
    puts "Error: detailed route ends with $violations violations, see $build_dir/6_2_route.drc.rpt"
    exit 1
  }
  exit 0
}

# ---------------------------------------------------------------- fill
load_stage $build_dir/6_2_route.odb
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_3_fill
