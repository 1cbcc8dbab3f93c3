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

# Each _i to _o feedthrough is held to 150 ps pin to pin. The two 5 ns budgets fill the
# whole pclk period and would leave nothing for the merged read data, so register paths
# keep the budgets and the port-to-port paths get this bound instead (boundary.tcl).
bound_feedthroughs {apb_presetn_i apb_paddr_i apb_pwrite_i apb_penable_i apb_pwdata_i apb_prdata_i apb_pready_i apb_pslverr_i} $apb_budget 150 $apb_budget
