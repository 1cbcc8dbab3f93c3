# Synthesis and layout: functional timing with scan enable left free
set constraints_dir [file dirname [info script]]
set clk_period 1000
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
