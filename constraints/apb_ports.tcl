# APB bus: inputs against pclk, outputs against the forwarded pclk_out

# half the pclk period on each side
set apb_budget [expr {0.5 * $pclk_period}]

set apb_inputs [get_ports {apb_psel apb_presetn_i apb_paddr_i apb_pwrite_i apb_penable_i apb_pwdata_i apb_prdata_i apb_pready_i apb_pslverr_i}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs

# pclk_out reaches no register of ours, so these count from its pin
set apb_outputs [get_ports {apb_presetn_o apb_paddr_o apb_pwrite_o apb_penable_o apb_pwdata_o apb_prdata_o apb_pready_o apb_pslverr_o}]
set_output_delay -clock pclk_out -max $apb_budget $apb_outputs
set_output_delay -clock pclk_out -min 0 $apb_outputs

# The forwarded clock itself. OpenSTA won't take a delay against the clock defined on the
# same port, nor time pclk as data into that port, so this delay only closes the output's
# constraints. Its 150 ps pin to pin is read from the clock's latency at apb_pclk_o.
set_output_delay {*}$apb_clock -max $apb_budget [get_ports apb_pclk_o]
set_output_delay {*}$apb_clock -min 0 [get_ports apb_pclk_o]

# Each _i to _o feedthrough is held to 150 ps pin to pin. The two 5 ns budgets fill the
# whole pclk period and would leave nothing for the merged read data, so register paths
# keep the budgets and the port-to-port paths get this bound instead. OpenSTA counts both
# external delays inside set_max_delay, and the inputs' reference pin adds the mean pclk
# insertion, so the bound adds all three back.
set feedthrough_bound [expr {2 * $apb_budget + 150 + [clock_insertion pclk]}]
foreach signal {presetn paddr pwrite penable pwdata prdata pready pslverr} {
  # feedthrough apb_${signal}, pin to pin
  set_max_delay -ignore_clock_latency $feedthrough_bound -from [get_ports apb_${signal}_i] -to [get_ports apb_${signal}_o]
}
