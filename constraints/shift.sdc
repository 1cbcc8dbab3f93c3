# Scan shift: clk and pclk at 100 MHz, every port at half its clock's period
set constraints_dir [file dirname [info script]]
set clk_period 10000
set pclk_period 10000
source $constraints_dir/clocks.tcl

# Scan enable is held high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en_i]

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
