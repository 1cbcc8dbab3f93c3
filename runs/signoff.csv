name,figure,value
raa_enc,bench_group_cycles,256
raa_enc,bench_latency_cycles,522
raa_enc,bench_out_bits_per_cycle,512
raa_enc,cell_area_um2,3835.2
raa_enc,core_area_um2,39101.5
raa_enc,die_area_um2,40852
raa_enc,excepted_endpoints,684
raa_enc,exceptions,10
raa_enc,hold_slack_ns,0.004367
raa_enc,latency_spread_cycles,0
raa_enc,max_delays_ns,749.818
raa_enc,period_ns,1
raa_enc,power_mw,65.3721
raa_enc,setup_slack_ns,0.00436
raa_enc,synth_cells,23258
raa_enc,timed_endpoints,22873
raa_enc,wire_length_um,298632
raa_enc_fast,bench_group_cycles,256
raa_enc_fast,bench_latency_cycles,522
raa_enc_fast,bench_out_bits_per_cycle,512
raa_enc_fast,cell_area_um2,3957.87
raa_enc_fast,core_area_um2,39101.5
raa_enc_fast,die_area_um2,40852
raa_enc_fast,excepted_endpoints,684
raa_enc_fast,exceptions,10
raa_enc_fast,hold_slack_ns,0.004693
raa_enc_fast,latency_spread_cycles,0
raa_enc_fast,max_delays_ns,719.269
raa_enc_fast,period_ns,0.833
raa_enc_fast,power_mw,77.6321
raa_enc_fast,setup_slack_ns,0.004799
raa_enc_fast,synth_cells,25341
raa_enc_fast,timed_endpoints,22873
raa_enc_fast,wire_length_um,295947
