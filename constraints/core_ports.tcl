# Stream and core reset ports, against clk

# input stream from the row stager (west)
set stream_inputs [get_ports in_*]
set_input_delay {*}$core_clock -max $stream_input_max $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs

# output stream to the column hasher (east)
set stream_outputs [get_ports out_*]
set_output_delay {*}$core_clock -max $stream_output_max $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# Core reset. It enters u_rst_sync here with half a period and keeps its hold check. Its
# other path, into the pclk synchroniser, is bounded in crossings.tcl.
set reset_input_max [expr {0.5 * $clk_period}]
set_input_delay {*}$core_clock -max $reset_input_max [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
