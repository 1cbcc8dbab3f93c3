name,figure,value
raa_enc,bench_group_cycles,256
raa_enc,bench_latency_cycles,522
raa_enc,bench_out_bits_per_cycle,512
raa_enc,cell_area_um2,3931.02
raa_enc,core_area_um2,39101.5
raa_enc,die_area_um2,40852
raa_enc,excepted_endpoints,962
raa_enc,exceptions,11
raa_enc,hold_slack_ns,0.004481
raa_enc,latency_spread_cycles,0
raa_enc,max_delays_ns,780.81
raa_enc,period_ns,1
raa_enc,power_mw,65.4989
raa_enc,setup_slack_ns,0.003153
raa_enc,synth_cells,23115
raa_enc,timed_endpoints,27211
raa_enc,wire_length_um,297449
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
raa_enc_fast,cell_area_um2,4016.18
raa_enc_fast,core_area_um2,39101.5
raa_enc_fast,die_area_um2,40852
raa_enc_fast,excepted_endpoints,962
raa_enc_fast,exceptions,11
raa_enc_fast,hold_slack_ns,0.00357
raa_enc_fast,latency_spread_cycles,0
raa_enc_fast,max_delays_ns,750.228
raa_enc_fast,period_ns,0.833
raa_enc_fast,power_mw,77.7812
raa_enc_fast,setup_slack_ns,0.002614
raa_enc_fast,synth_cells,25291
raa_enc_fast,timed_endpoints,27211
raa_enc_fast,wire_length_um,297320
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
raa_enc_lanes4,bench_group_cycles,256
raa_enc_lanes4,bench_latency_cycles,522
raa_enc_lanes4,bench_out_bits_per_cycle,256
raa_enc_lanes4,cell_area_um2,2186.97
raa_enc_lanes4,core_area_um2,20240
raa_enc_lanes4,die_area_um2,21507.8
raa_enc_lanes4,excepted_endpoints,962
raa_enc_lanes4,exceptions,11
raa_enc_lanes4,hold_slack_ns,0.004619
raa_enc_lanes4,latency_spread_cycles,0
raa_enc_lanes4,max_delays_ns,1511.87
raa_enc_lanes4,period_ns,1
raa_enc_lanes4,power_mw,35.1411
raa_enc_lanes4,setup_slack_ns,0.009525
raa_enc_lanes4,synth_cells,12572
raa_enc_lanes4,timed_endpoints,15047
raa_enc_lanes4,wire_length_um,187724
