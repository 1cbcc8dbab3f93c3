# Crossings between clk and pclk. Every functional path between the two clocks ends in a sync2
# first stage or in a word that is held stable while a synchronised toggle announces it (the
# request payload into clk, the response into pclk). The receiving side samples such a word two
# of its clock edges after the toggle reaches the synchroniser at the earliest, so one clk
# period of 1 ns bounds both kinds with room to spare. The clocks have no phase relation in
# operation, so hold is not checked across.
set crossing_bound 1000

# In shift the clocks are related (shift.sdc), and the lockup latches' hops into the SI pins
# are timed as ordinary paths. The exceptions then end on every other pin of the receiving
# clock's registers, and a capture cycle relies on no functional crossing.
proc crossing_ends {clock} {
  if {[info exists ::crossing_scan_hops_timed] && $::crossing_scan_hops_timed} {
    set pins [all_registers -clock [get_clocks $clock] -data_pins]
    return [get_pins -quiet $pins -filter "lib_pin_name != SI"]
  }
  return [get_clocks $clock]
}

# pclk to clk: request toggle, CTRL.EN, APB reset copy, request payload
set crossing_ends_clk [crossing_ends clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to $crossing_ends_clk
# no hold across the crossing
set_false_path -hold -from [get_clocks pclk] -to $crossing_ends_clk

# clk to pclk: acknowledge toggle, response words
set crossing_ends_pclk [crossing_ends pclk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $crossing_ends_pclk
# no hold across the crossing
set_false_path -hold -from [get_clocks clk] -to $crossing_ends_pclk

# rst_n also feeds the pclk synchroniser for APB_STATUS.CORE_RESET. It gets the same bound
# after its own input delay, which OpenSTA counts inside set_max_delay.
set_max_delay -ignore_clock_latency [expr {$reset_input_max + $crossing_bound}] -from [get_ports rst_n] -to [get_clocks pclk]
# no hold into the pclk synchroniser
set_false_path -hold -from [get_ports rst_n] -to [get_clocks pclk]
