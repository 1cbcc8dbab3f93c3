# Scan shift: clk and pclk at 100 MHz, every port at half its clock's period, scan enable timed
set constraints_dir [file dirname [info script]]
set clk_period 10000
set pclk_period 10000
source $constraints_dir/clocks.tcl

# Scan enable is left free, so that its own paths from the pin through its tree to every
# SE pin, the clock gates' included, are timed against the scan port budget. The shift paths
# through the scan muxes and the functional paths are then both timed at 100 MHz, and the
# gated clocks pass the gates as in func.

# Both clocks come from one test clock in shift, and pclk rises within 2.5 ns of clk at the
# pins, early or late. The lockup latches carry chain bits between the two clocks, so these
# are timed as related clocks, with the offset as uncertainty between them on top of each
# clock's own.
set pclk_offset_max 2500
foreach {launch capture} {clk pclk pclk clk} {
  set_clock_uncertainty -setup [expr {30 + $pclk_offset_max}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $pclk_offset_max}] -from [get_clocks $launch] -to [get_clocks $capture]
}
set crossing_scan_hops_timed 1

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
