# Final database, DEF, netlist and parasitics where sign-off reads them,
# with the routed block's reports

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set ::clock_tree_built 1

load_stage $build_dir/7_2_eco.odb
set final_dir $build_dir/final
file mkdir $final_dir

# The database and DEF go first: extraction drops the router's patches.
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_master] $final_dir/$design.pg.v

# timed from the written SPEF, as the views are
time_extracted $final_dir/$design.spef

# Checks of the routed block. Without the router's own check, the count
# is the last ECO round's that routed, or the detailed route's.
set antennas [check_antennas -report_file $final_dir/$design.antenna.rpt]
set route_log ""
foreach log [list $build_dir/logs/7_2_eco.log $build_dir/logs/7_eco.log $build_dir/logs/6_2_route.log] {
  if {[file exists $log]} {
    set fh [open $log]
    set text [read $fh]
    close $fh
    if {[regexp {Number of violations} $text]} {
      set route_log $text
      break
    }
  }
}
set violations [router_violations $route_log]

# reports
write_stage_reports final/$design
with_output_to_variable clock_report {
  foreach corner $corners {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
  }
}
set fh [open $final_dir/$design.clock.rpt w]
puts $fh $clock_report
close $fh

lassign [clock_spread clk] clk_min clk_max clk_skew
lassign [feedthrough_worst] feedthrough feedthrough_port
set extra [format "register paths %.1f ps, feedthrough %.1f ps (%s) | clk insertion %.1f-%.1f skew %.1f ps (%s) | router violations %s | antennas %d" \
  [worst_register_slack] $feedthrough $feedthrough_port $clk_min $clk_max $clk_skew $setup_corner $violations $antennas]
set slvt_share [write_stage_summary 8_final "extracted" $extra]

if {$violations != 0} {
  puts "Error: the final database has $violations router violations"
  exit 1
}
if {$slvt_share > $slvt_share_max} {
  puts "Error: SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of all cells, over the cap of [expr {100 * $slvt_share_max}]%"
  exit 1
}
