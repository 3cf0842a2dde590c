name,figure,value
bunting_hce,bench_capacity_change_latency_cycles,254
bunting_hce,bench_colliding_cycles_per_field,4
bunting_hce,bench_cycles_per_field,4
bunting_hce,bench_equal_lengths_cycles_per_field,4
bunting_hce,bench_field_latency_cycles,19
bunting_hce,bench_huffman_lanes,8
bunting_hce,cell_area_um2,8375.71
bunting_hce,core_area_um2,32207.2
bunting_hce,cycles_per_field_at_8_lanes,4
bunting_hce,die_area_um2,33034.2
bunting_hce,excepted_endpoints,0
bunting_hce,exceptions,4
bunting_hce,hold_slack_ns,0.00802
bunting_hce,period_ns,1
bunting_hce,power_mw,46.4136
bunting_hce,setup_slack_ns,0.115225
bunting_hce,synth_cells,47832
bunting_hce,timed_endpoints,37251
bunting_hce,wire_length_um,451365
bunting_hce_1100,bench_capacity_change_latency_cycles,254
bunting_hce_1100,bench_colliding_cycles_per_field,4
bunting_hce_1100,bench_cycles_per_field,4
bunting_hce_1100,bench_equal_lengths_cycles_per_field,4
bunting_hce_1100,bench_field_latency_cycles,19
bunting_hce_1100,bench_huffman_lanes,8
bunting_hce_1100,cell_area_um2,8375.71
bunting_hce_1100,core_area_um2,32207.2
bunting_hce_1100,cycles_per_field_at_8_lanes,4
bunting_hce_1100,die_area_um2,33034.2
bunting_hce_1100,excepted_endpoints,0
bunting_hce_1100,exceptions,4
bunting_hce_1100,hold_slack_ns,0.00802
bunting_hce_1100,period_ns,0.909
bunting_hce_1100,power_mw,50.8971
bunting_hce_1100,setup_slack_ns,0.024225
bunting_hce_1100,synth_cells,47832
bunting_hce_1100,timed_endpoints,37251
bunting_hce_1100,wire_length_um,451365
bunting_hce_eco,bench_capacity_change_latency_cycles,254
bunting_hce_eco,bench_cycles_per_field,4
bunting_hce_eco,bench_field_latency_cycles,19
bunting_hce_eco,bench_huffman_lanes,8
bunting_hce_eco,cell_area_um2,8124.37
bunting_hce_eco,core_area_um2,38220.6
bunting_hce_eco,cycles_per_field_at_8_lanes,4
bunting_hce_eco,die_area_um2,39121.1
bunting_hce_eco,excepted_endpoints,0
bunting_hce_eco,exceptions,4
bunting_hce_eco,hold_slack_ns,0.00649
bunting_hce_eco,period_ns,1
bunting_hce_eco,power_mw,62.7183
bunting_hce_eco,setup_slack_ns,0.048031
bunting_hce_eco,synth_cells,47421
bunting_hce_eco,timed_endpoints,37213
bunting_hce_eco,wire_length_um,431426
