name,figure,value
raa_enc,bench_group_cycles,256
raa_enc,bench_latency_cycles,522
raa_enc,bench_out_bits_per_cycle,512
raa_enc,cell_area_um2,3924.48
raa_enc,core_area_um2,39101.5
raa_enc,die_area_um2,40852
raa_enc,excepted_endpoints,962
raa_enc,exceptions,11
raa_enc,hold_slack_ns,0.004102
raa_enc,latency_spread_cycles,0
raa_enc,max_delays_ns,790.932
raa_enc,period_ns,1
raa_enc,power_mw,65.508
raa_enc,setup_slack_ns,0.004578
raa_enc,synth_cells,23258
raa_enc,timed_endpoints,27211
raa_enc,wire_length_um,299658
raa_enc_eco2,bench_group_cycles,256
raa_enc_eco2,bench_latency_cycles,522
raa_enc_eco2,bench_out_bits_per_cycle,512
raa_enc_eco2,cell_area_um2,3924.48
raa_enc_eco2,core_area_um2,39101.5
raa_enc_eco2,die_area_um2,40852
raa_enc_eco2,excepted_endpoints,962
raa_enc_eco2,exceptions,11
raa_enc_eco2,hold_slack_ns,0.004102
raa_enc_eco2,latency_spread_cycles,0
raa_enc_eco2,max_delays_ns,790.932
raa_enc_eco2,period_ns,1
raa_enc_eco2,power_mw,65.508
raa_enc_eco2,setup_slack_ns,0.004578
raa_enc_eco2,synth_cells,23115
raa_enc_eco2,timed_endpoints,27211
raa_enc_eco2,wire_length_um,299699
raa_enc_fast,bench_group_cycles,256
raa_enc_fast,bench_latency_cycles,522
raa_enc_fast,bench_out_bits_per_cycle,512
raa_enc_fast,cell_area_um2,4062.24
raa_enc_fast,core_area_um2,39101.5
raa_enc_fast,die_area_um2,40852
raa_enc_fast,excepted_endpoints,962
raa_enc_fast,exceptions,11
raa_enc_fast,hold_slack_ns,0.004405
raa_enc_fast,latency_spread_cycles,0
raa_enc_fast,max_delays_ns,872.081
raa_enc_fast,period_ns,0.833
raa_enc_fast,power_mw,77.9101
raa_enc_fast,setup_slack_ns,0.005553
raa_enc_fast,synth_cells,25341
raa_enc_fast,timed_endpoints,27211
raa_enc_fast,wire_length_um,298310
raa_enc_fast_eco2,bench_group_cycles,256
raa_enc_fast_eco2,bench_latency_cycles,522
raa_enc_fast_eco2,bench_out_bits_per_cycle,512
raa_enc_fast_eco2,cell_area_um2,4062.24
raa_enc_fast_eco2,core_area_um2,39101.5
raa_enc_fast_eco2,die_area_um2,40852
raa_enc_fast_eco2,excepted_endpoints,962
raa_enc_fast_eco2,exceptions,11
raa_enc_fast_eco2,hold_slack_ns,0.004405
raa_enc_fast_eco2,latency_spread_cycles,0
raa_enc_fast_eco2,max_delays_ns,872.081
raa_enc_fast_eco2,period_ns,0.833
raa_enc_fast_eco2,power_mw,77.9101
raa_enc_fast_eco2,setup_slack_ns,0.005553
raa_enc_fast_eco2,synth_cells,25291
raa_enc_fast_eco2,timed_endpoints,27211
raa_enc_fast_eco2,wire_length_um,298329
