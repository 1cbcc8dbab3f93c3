# Scan ports, against clk, with half its period in every mode. Every chain starts and ends
# with clk flops.

set scan_budget [expr {0.5 * $clk_period}]

set scan_inputs [get_ports {scan_in scan_en_i}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out scan_en_o}]
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
