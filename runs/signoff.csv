name,figure,value
raa_enc,bench_group_cycles,256
raa_enc,bench_latency_cycles,522
raa_enc,bench_out_bits_per_cycle,512
raa_enc,cell_area_um2,4217.1
raa_enc,core_area_um2,39101.5
raa_enc,die_area_um2,40852
raa_enc,excepted_endpoints,680
raa_enc,exceptions,10
raa_enc,hold_slack_ns,0.006479
raa_enc,latency_spread_cycles,0
raa_enc,max_delays_ns,668.578
raa_enc,period_ns,1
raa_enc,power_mw,65.3772
raa_enc,setup_slack_ns,0.006263
raa_enc,synth_cells,23019
raa_enc,timed_endpoints,22745
raa_enc,wire_length_um,322190
raa_enc_eco1,bench_group_cycles,256
raa_enc_eco1,bench_latency_cycles,522
raa_enc_eco1,bench_out_bits_per_cycle,512
raa_enc_eco1,cell_area_um2,4244.18
raa_enc_eco1,core_area_um2,39101.5
raa_enc_eco1,die_area_um2,40852
raa_enc_eco1,excepted_endpoints,684
raa_enc_eco1,exceptions,10
raa_enc_eco1,hold_slack_ns,0.006495
raa_enc_eco1,latency_spread_cycles,0
raa_enc_eco1,max_delays_ns,668.578
raa_enc_eco1,period_ns,1
raa_enc_eco1,power_mw,65.4361
raa_enc_eco1,setup_slack_ns,0.005792
raa_enc_eco1,synth_cells,23258
raa_enc_eco1,timed_endpoints,22873
raa_enc_eco1,wire_length_um,326252
