# Clocks, uncertainty and on-chip variation, for every mode

# core clock, period from the mode
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock, asynchronous to clk (crossings.tcl)
create_clock -name pclk -period $pclk_period [get_ports apb_pclk_i]

# Forwarded copy of pclk. The next instance down the bus samples our apb_*_o outputs on
# it, so their output delays count from this pin (apb_ports.tcl).
create_generated_clock -name pclk_out -source [get_ports apb_pclk_i] -divide_by 1 [get_ports apb_pclk_o]

# real latencies once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the cells' derate at every corner.
set memories [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
