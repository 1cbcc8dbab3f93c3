# Synthesis and layout of the 1.2 GHz speed grade raa_enc_fast: clk at 0.833 ns, the rest as raa_enc
set speed_grade_period 833
source [file join [file dirname [info script]] flow.sdc]

# The scan enable changes only in scan test, between shifts at 100 MHz, and both sign-off
# modes hold it constant. Timed at the functional period it left the tree to the 4,300 SE
# pins under half of 833 ps and bound the whole block (-58.6 ps at global route, trial
# fast-t0). Like its crossing into pclk above it gets the crossing bound after its input
# delay, which asks the tree to settle within 1 ns; the integration notes give the chip
# that bound.
set_max_delay -ignore_clock_latency [expr {$scan_budget + $crossing_bound}] -from [get_ports scan_en_i] -to [get_clocks clk]
