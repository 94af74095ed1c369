name,figure,value
swz_slice,bench_cycles,2000
swz_slice,bench_hit_latency_cycles,12
swz_slice,bench_latency_recovery_cold_cycles,176
swz_slice,bench_latency_recovery_conflict_cycles,14
swz_slice,bench_latency_recovery_miss_cycles,53
swz_slice,bench_random_lanes_gbps,317.7
swz_slice,bench_random_lanes_recovery_cycles,34
swz_slice,bench_random_not_resident,22
swz_slice,bench_random_range_errors,234
swz_slice,bench_random_read_errors,168
swz_slice,bench_random_translated,5706
swz_slice,bench_refusal_alternate_idle_edges,0
swz_slice,bench_refusal_alternate_recovery_cycles,3
swz_slice,bench_refusal_random_idle_edges,0
swz_slice,bench_refusal_random_recovery_cycles,0
swz_slice,bench_stall_e_words_per_32,31
swz_slice,bench_throughput_gbps,512
swz_slice,cell_area_um2,2887.9
swz_slice,core_area_um2,7768.22
swz_slice,die_area_um2,8262.48
swz_slice,excepted_endpoints,0
swz_slice,exceptions,2
swz_slice,hold_slack_ns,0.009951
swz_slice,period_ns,1
swz_slice,power_mw,37.0433
swz_slice,setup_slack_ns,0.010033
swz_slice,synth_cells,17971
swz_slice,timed_endpoints,12664
swz_slice,wire_length_um,127945
swz_top,bench_cycles,2000
swz_top,bench_hit_latency_cycles,12
swz_top,bench_latency_recovery_cold_cycles,176
swz_top,bench_latency_recovery_conflict_cycles,14
swz_top,bench_latency_recovery_miss_cycles,53
swz_top,bench_random_lanes_gbps,317.7
swz_top,bench_random_lanes_recovery_cycles,34
swz_top,bench_random_not_resident,22
swz_top,bench_random_range_errors,234
swz_top,bench_random_read_errors,168
swz_top,bench_random_translated,5706
swz_top,bench_refusal_alternate_idle_edges,0
swz_top,bench_refusal_alternate_recovery_cycles,3
swz_top,bench_refusal_random_idle_edges,0
swz_top,bench_refusal_random_recovery_cycles,0
swz_top,bench_stall_e_words_per_32,31
swz_top,bench_throughput_gbps,512
swz_top,cell_area_um2,5325.29
swz_top,core_area_um2,112368
swz_top,die_area_um2,114368
swz_top,excepted_endpoints,924
swz_top,exceptions,22
swz_top,hold_slack_ns,0.007951
swz_top,max_delays_ns,1
swz_top,period_ns,1
swz_top,power_mw,308.466
swz_top,setup_slack_ns,0.011674
swz_top,synth_cells,21085
swz_top,timed_endpoints,27132
swz_top,wire_length_um,708557
