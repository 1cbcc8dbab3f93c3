# Crossings between clk and pclk. Every path between the two clocks ends in a sync2 first
# stage or in a word that is held stable while a synchronised toggle announces it (the
# request payload into clk, the response into pclk). The receiving side samples such a
# word two of its clock edges after the toggle reaches the synchroniser at the earliest,
# so one clk period of 1 ns bounds both kinds with room to spare. The clocks have no
# phase relation, so hold is not checked across.
set crossing_bound 1000

# pclk to clk: request toggle, CTRL.EN, APB reset copy, request payload
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
# no hold across the crossing
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk: acknowledge toggle, response words
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
# no hold across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# rst_n also feeds the pclk synchroniser for APB_STATUS.CORE_RESET. It gets the same bound
# after its own input delay, which OpenSTA counts inside set_max_delay.
set_max_delay -ignore_clock_latency [expr {$reset_input_max + $crossing_bound}] -from [get_ports rst_n] -to [get_clocks pclk]
# no hold into the pclk synchroniser
set_false_path -hold -from [get_ports rst_n] -to [get_clocks pclk]
