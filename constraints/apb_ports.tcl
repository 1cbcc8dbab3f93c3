# APB bus: inputs against pclk at apb_pclk_i, outputs against pclk_out at apb_pclk_o

# half the pclk period on each side
set apb_budget [expr {0.5 * $pclk_period}]

# Down a stack our _i pins are the previous copy's _o pins, timed against its forwarded
# clock, so the inputs count from our own clock pin and not from the registers' mean.
set apb_inputs [get_ports {apb_psel apb_presetn_i apb_paddr_i apb_pwrite_i apb_penable_i apb_pwdata_i apb_prdata_i apb_pready_i apb_pslverr_i}]
set_input_delay -clock pclk -max $apb_budget $apb_inputs
set_input_delay -clock pclk -min 0 $apb_inputs

# outputs against the forwarded clock at its own pin
set apb_outputs [get_ports {apb_presetn_o apb_paddr_o apb_pwrite_o apb_penable_o apb_pwdata_o apb_prdata_o apb_pready_o apb_pslverr_o}]
set_output_delay -clock pclk_out -max $apb_budget $apb_outputs
set_output_delay -clock pclk_out -min 0 $apb_outputs

# Each _i to _o feedthrough is held to 150 ps pin to pin. The two 5 ns budgets fill the
# whole pclk period and would leave nothing for the merged read data, so register paths
# keep the budgets and the port-to-port paths get this bound instead (boundary.tcl).
bound_feedthroughs {apb_presetn_i apb_paddr_i apb_pwrite_i apb_penable_i apb_pwdata_i apb_prdata_i apb_pready_i apb_pslverr_i} $apb_budget 150 $apb_budget
