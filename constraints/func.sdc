# Functional mode: clk at 1 GHz (the speed grade's file sets its own period), scan off
set constraints_dir [file dirname [info script]]
set clk_period 1000
if {[info exists speed_grade_period]} {
  set clk_period $speed_grade_period
}
set pclk_period 10000
source $constraints_dir/clocks.tcl

# Scan is off in functional operation, so the scan muxes pass functional data and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en_i]

set stream_input_max 450
set stream_output_max 400
source $constraints_dir/boundary.tcl
source $constraints_dir/core_ports.tcl
source $constraints_dir/apb_ports.tcl
source $constraints_dir/scan_ports.tcl
source $constraints_dir/crossings.tcl
