# Scan shift: clk and pclk at 100 MHz, every port at half its clock's period, scan enable timed
set constraints_dir [file dirname [info script]]
set clk_period 10000
set pclk_period 10000
source $constraints_dir/clocks.tcl

# Scan enable is left free, so that its own paths from the pin through its tree to every
# SE pin are timed against the scan port budget. The shift paths through the scan muxes and
# the functional paths are then both timed at 100 MHz.

# OpenSTA passes no rising edge through an ICG whose SE pin is a constant 1, which would
# leave the gated data registers without a clock. The gates are open all through shift, so
# their SE pins are held at 0 here and the enables left free: the clock then passes with the
# gate's own delay, as on silicon.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICGx*"]
set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]

set stream_input_max [expr {0.5 * $clk_period}]
set stream_output_max [expr {0.5 * $clk_period}]
source $constraints_dir/boundary.tcl
source $constraints_dir/core_ports.tcl
source $constraints_dir/apb_ports.tcl
source $constraints_dir/scan_ports.tcl
source $constraints_dir/crossings.tcl

# The scan enable's feedthrough to scan_en_o is held to 150 ps pin to pin, as in the flow's
# constraints. Under the port budgets alone (5 ns in, 5 ns out) it would miss by about 170 ps.
bound_feedthroughs scan_en_i $scan_budget 150 $scan_budget

# The scan enable also reaches the APB flops, a crossing to pclk. It gets the crossing bound
# after its input budget, as rst_n does; under the plain bound of crossings.tcl, which counts
# the 5 ns input delay, it would miss by about 4.5 ns.
set_max_delay -ignore_clock_latency [expr {$scan_budget + $crossing_bound}] -from [get_ports scan_en_i] -to [get_clocks pclk]
