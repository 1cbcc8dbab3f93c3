# Functional mode of the 1.2 GHz speed grade raa_enc_fast: clk at 0.833 ns, the rest as raa_enc
set speed_grade_period 833
source [file join [file dirname [info script]] func.sdc]
