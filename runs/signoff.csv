name,figure,value
cdeq_pair,bench_bins_per_cycle,16
cdeq_pair,bench_cycles,22967
cdeq_pair,bench_head_to_south_cycles,6
cdeq_pair,bench_latency_u0_cycles,9
cdeq_pair,bench_latency_u1_cycles,9
cdeq_pair,cell_area_um2,75.7577
cdeq_pair,core_area_um2,46422.7
cdeq_pair,die_area_um2,46656
cdeq_pair,excepted_endpoints,16
cdeq_pair,exceptions,8
cdeq_pair,hold_slack_ns,-0.172173
cdeq_pair,max_delays_ns,1
cdeq_pair,period_ns,1
cdeq_pair,power_mw,153.071
cdeq_pair,setup_slack_ns,-0.167203
cdeq_pair,synth_cells,0
cdeq_pair,timed_endpoints,2222
cdeq_pair,wire_length_um,9341.96
cdeq_pair_1100,bench_bins_per_cycle,16
cdeq_pair_1100,bench_cycles,22983
cdeq_pair_1100,bench_head_to_south_cycles,6
cdeq_pair_1100,bench_latency_u0_cycles,9
cdeq_pair_1100,bench_latency_u1_cycles,9
cdeq_pair_1100,cell_area_um2,75.7577
cdeq_pair_1100,core_area_um2,46422.7
cdeq_pair_1100,die_area_um2,46656
cdeq_pair_1100,excepted_endpoints,16
cdeq_pair_1100,exceptions,8
cdeq_pair_1100,hold_slack_ns,-0.172173
cdeq_pair_1100,max_delays_ns,0.908
cdeq_pair_1100,period_ns,0.908
cdeq_pair_1100,power_mw,168.318
cdeq_pair_1100,setup_slack_ns,-0.213203
cdeq_pair_1100,synth_cells,0
cdeq_pair_1100,timed_endpoints,2222
cdeq_pair_1100,wire_length_um,9341.96
cdeq_pair_eco,bench_bins_per_cycle,16
cdeq_pair_eco,bench_cycles,22967
cdeq_pair_eco,bench_head_to_south_cycles,6
cdeq_pair_eco,bench_latency_u0_cycles,9
cdeq_pair_eco,bench_latency_u1_cycles,9
cdeq_pair_eco,cell_area_um2,75.7577
cdeq_pair_eco,core_area_um2,46422.7
cdeq_pair_eco,die_area_um2,46656
cdeq_pair_eco,excepted_endpoints,16
cdeq_pair_eco,exceptions,8
cdeq_pair_eco,hold_slack_ns,-0.193526
cdeq_pair_eco,max_delays_ns,1
cdeq_pair_eco,period_ns,1
cdeq_pair_eco,power_mw,150.47
cdeq_pair_eco,setup_slack_ns,-0.31837
cdeq_pair_eco,synth_cells,0
cdeq_pair_eco,timed_endpoints,2222
cdeq_pair_eco,wire_length_um,9341.96
cdeq_slice,bench_bins_per_cycle,8
cdeq_slice,bench_cycles,23600
cdeq_slice,bench_hop_north_cycles,3
cdeq_slice,bench_hop_south_cycles,3
cdeq_slice,cell_area_um2,6905.07
cdeq_slice,core_area_um2,19637.5
cdeq_slice,die_area_um2,19744.8
cdeq_slice,excepted_endpoints,2364
cdeq_slice,exceptions,16
cdeq_slice,hold_slack_ns,0.016437
cdeq_slice,max_delays_ns,1
cdeq_slice,period_ns,1
cdeq_slice,power_mw,76.2866
cdeq_slice,setup_slack_ns,0.121386
cdeq_slice,synth_cells,48933
cdeq_slice,timed_endpoints,20936
cdeq_slice,wire_length_um,240608
cdeq_slice_1100,bench_bins_per_cycle,8
cdeq_slice_1100,bench_cycles,23632
cdeq_slice_1100,bench_hop_north_cycles,3
cdeq_slice_1100,bench_hop_south_cycles,3
cdeq_slice_1100,cell_area_um2,6905.07
cdeq_slice_1100,core_area_um2,19637.5
cdeq_slice_1100,die_area_um2,19744.8
cdeq_slice_1100,excepted_endpoints,2364
cdeq_slice_1100,exceptions,16
cdeq_slice_1100,hold_slack_ns,0.016437
cdeq_slice_1100,max_delays_ns,0.908
cdeq_slice_1100,period_ns,0.908
cdeq_slice_1100,power_mw,83.8985
cdeq_slice_1100,setup_slack_ns,0.029386
cdeq_slice_1100,synth_cells,48933
cdeq_slice_1100,timed_endpoints,20936
cdeq_slice_1100,wire_length_um,240608
cdeq_slice_eco,bench_bins_per_cycle,8
cdeq_slice_eco,bench_cycles,23600
cdeq_slice_eco,bench_hop_north_cycles,3
cdeq_slice_eco,bench_hop_south_cycles,3
cdeq_slice_eco,cell_area_um2,6819.97
cdeq_slice_eco,core_area_um2,19637.5
cdeq_slice_eco,die_area_um2,19744.8
cdeq_slice_eco,excepted_endpoints,2342
cdeq_slice_eco,exceptions,16
cdeq_slice_eco,hold_slack_ns,0.004785
cdeq_slice_eco,max_delays_ns,1
cdeq_slice_eco,period_ns,1
cdeq_slice_eco,power_mw,74.9522
cdeq_slice_eco,setup_slack_ns,0.01873
cdeq_slice_eco,synth_cells,46851
cdeq_slice_eco,timed_endpoints,20614
cdeq_slice_eco,wire_length_um,238688
