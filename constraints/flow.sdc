# Synthesis and layout: functional timing with scan enable left free (the speed grade's file sets its own period)
set constraints_dir [file dirname [info script]]
set clk_period 1000
if {[info exists speed_grade_period]} {
  set clk_period $speed_grade_period
}
set pclk_period 10000
source $constraints_dir/clocks.tcl

# No case analysis on scan_en_i: the shift paths through the scan muxes are then timed at
# the functional clock too, so the layout repairs their hold.

set stream_input_max 450
set stream_output_max 400
source $constraints_dir/boundary.tcl
source $constraints_dir/core_ports.tcl
source $constraints_dir/apb_ports.tcl
source $constraints_dir/scan_ports.tcl
source $constraints_dir/crossings.tcl

# The scan enable feedthrough is held to 150 ps pin to pin like the APB ones. The sign-off
# modes hold scan_en_i constant, so only this file can time it.
bound_feedthroughs scan_en_i $scan_budget 150 $scan_budget

# The scan enable also reaches the APB flops, a crossing to pclk. Like rst_n it gets the
# crossing bound after its own input delay, which OpenSTA counts inside set_max_delay;
# without this line the port budget's share of the tree's latency came out of the bound
# after the tree was built, and repair chased 80 ps on a path that no mode times.
set_max_delay -ignore_clock_latency [expr {$scan_budget + $crossing_bound}] -from [get_ports scan_en_i] -to [get_clocks pclk]

# The chip gives every copy of a stack its select from the top copy's pclk edge, and each
# copy below samples it on a pclk that lags by about 60 ps at FF (50 ps at four lanes), so
# the bottom copy needs the select held longest. The flow pads the select's own paths as
# if it could change this early before the copy's own edge: the bottom copy's need that
# the chip's decoder is built to, less 5 ps, less three copies' pclk lag at FF. Sign-off
# times the select from 0 ps at the copy's own pin.
set select_early_ps [dict get {raa_enc -107.2 raa_enc_fast -118.9 raa_enc_lanes4 -102.6} $::env(LEVEL)]
set_input_delay -clock pclk -min $select_early_ps [get_ports apb_psel]
