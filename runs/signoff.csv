name,figure,value
raa_enc,bench_group_cycles,256
raa_enc,bench_latency_cycles,522
raa_enc,bench_out_bits_per_cycle,512
raa_enc,cell_area_um2,3865.25
raa_enc,core_area_um2,39101.5
raa_enc,die_area_um2,40852
raa_enc,excepted_endpoints,958
raa_enc,exceptions,10
raa_enc,hold_slack_ns,0.004811
raa_enc,latency_spread_cycles,0
raa_enc,max_delays_ns,811.281
raa_enc,period_ns,1
raa_enc,power_mw,76.8713
raa_enc,setup_slack_ns,0.003183
raa_enc,synth_cells,22250
raa_enc,timed_endpoints,27239
raa_enc,wire_length_um,298666
raa_enc_fast,bench_group_cycles,256
raa_enc_fast,bench_latency_cycles,522
raa_enc_fast,bench_out_bits_per_cycle,512
raa_enc_fast,cell_area_um2,3980.57
raa_enc_fast,core_area_um2,39101.5
raa_enc_fast,die_area_um2,40852
raa_enc_fast,excepted_endpoints,958
raa_enc_fast,exceptions,10
raa_enc_fast,hold_slack_ns,0.00435
raa_enc_fast,latency_spread_cycles,0
raa_enc_fast,max_delays_ns,750.302
raa_enc_fast,period_ns,0.833
raa_enc_fast,power_mw,92.4393
raa_enc_fast,setup_slack_ns,0.005162
raa_enc_fast,synth_cells,24883
raa_enc_fast,timed_endpoints,27239
raa_enc_fast,wire_length_um,299634
raa_enc_lanes4,bench_group_cycles,256
raa_enc_lanes4,bench_latency_cycles,522
raa_enc_lanes4,bench_out_bits_per_cycle,256
raa_enc_lanes4,cell_area_um2,2145.07
raa_enc_lanes4,core_area_um2,20240
raa_enc_lanes4,die_area_um2,21507.8
raa_enc_lanes4,excepted_endpoints,958
raa_enc_lanes4,exceptions,10
raa_enc_lanes4,hold_slack_ns,0.001857
raa_enc_lanes4,latency_spread_cycles,0
raa_enc_lanes4,max_delays_ns,1522.03
raa_enc_lanes4,period_ns,1
raa_enc_lanes4,power_mw,41.3822
raa_enc_lanes4,setup_slack_ns,0.007941
raa_enc_lanes4,synth_cells,12388
raa_enc_lanes4,timed_endpoints,15061
raa_enc_lanes4,wire_length_um,192264
