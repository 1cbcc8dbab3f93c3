# Placement: global placement and scan stitching (STEP global), then
# repair and detailed placement with the spares in (STEP detail)

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/macro_hold.tcl

if {$::env(STEP) eq "global"} {
  load_stage $build_dir/3_pdn.odb

  global_placement -timing_driven -density $place_density -random_seed $place_seed
  scan_stitch_chains $build_dir/scan_chains.txt
  global_connect

  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  save_stage 4_1_global_place
  exit 0
}

load_stage $build_dir/4_1_spares.odb
refresh_timing -placement
set global_wns [sta::worst_slack -max]

# A buffer at each port that switches, which sign-off asks for; the
# repairs keep them (repair hook).
run_hook repair_set_up
buffer_ports -inputs -outputs

source $flow_dir/feedthroughs.tcl
build_feedthroughs
refresh_timing -placement

# slew, load and fanout, which also builds the scan enable tree
repair_design
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L

# setup at the slow corner; the macro pins' hold waits for the tree
refresh_timing -placement
set exempt [exempt_macro_pins]
repair_timing -setup -setup_margin $setup_margin
restore_macro_pins $exempt

# Hold waits for the clock tree. Repaired here on ideal clocks, the
# macros' inputs took chains of two to six buffers that the built tree
# did not need, and the tree stage then gives each macro pin one cell.
detailed_placement
global_connect
check_placement -verbose
refresh_timing -placement

# reports
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $build_dir/4_2_place.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $build_dir/4_2_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_2_place.limits.rpt
report_cell_usage > $build_dir/4_2_place.cells.rpt

# cells by threshold voltage
set counts [dict create LVT 0 SLVT 0 other 0 macro 0 physical 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } elseif {[string match *_SL $name]} {
    dict incr counts SLVT
  } elseif {[string match *_L $name]} {
    dict incr counts LVT
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts other] + [dict get $counts physical]}]
set slvt_share [expr {double([dict get $counts SLVT]) / $cells}]

with_output_to_variable area_report {
  report_design_area
}
set summary [format "%s  %s  density %.2f seed %d setup margin %.0f SLVT %s | setup WNS %.1f ps TNS %.0f ps (after global placement %.1f) | hold WNS %.1f ps TNS %.0f ps | %s | cells %d: LVT %d, SLVT %d (%.1f%%), other %d, taps %d, macros %d" \
  [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] [file tail $sdc_file] \
  $place_density $place_seed $setup_margin [expr {$repair_with_slvt ? "allowed" : "barred"}] \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $global_wns \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [string trim $area_report] \
  $cells [dict get $counts LVT] [dict get $counts SLVT] [expr {100 * $slvt_share}] [dict get $counts other] \
  [dict get $counts physical] [dict get $counts macro]]
puts $summary
set fh [open $build_dir/4_2_place.summary w]
puts $fh $summary
close $fh

save_stage 4_2_place

if {$slvt_share > $slvt_share_max} {
  puts "Error: SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of all cells, over the cap of [expr {100 * $slvt_share_max}]%"
  exit 1
}
