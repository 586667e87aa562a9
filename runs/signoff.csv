name,figure,value
lsu,bench_load_latency_cycles,6
lsu,bench_ops_per_cycle,2
lsu,cell_area_um2,7006.35
lsu,core_area_um2,18686.3
lsu,die_area_um2,19530.8
lsu,excepted_endpoints,14800
lsu,exceptions,20
lsu,hold_slack_ns,0.013047
lsu,max_delays_ns,16.111
lsu,period_ns,1.111
lsu,power_mw,95.1135
lsu,setup_slack_ns,0.020908
lsu,synth_cells,33871
lsu,timed_endpoints,32932
lsu,wire_length_um,341930
lsu_byte_eco,bench_load_latency_cycles,6
lsu_byte_eco,bench_ops_per_cycle,2
lsu_byte_eco,cell_area_um2,7008.91
lsu_byte_eco,core_area_um2,18686.3
lsu_byte_eco,die_area_um2,19530.8
lsu_byte_eco,eco_instance_change_pct,0
lsu_byte_eco,excepted_endpoints,14800
lsu_byte_eco,exceptions,20
lsu_byte_eco,hold_slack_ns,0.013124
lsu_byte_eco,max_delays_ns,16.111
lsu_byte_eco,period_ns,1.111
lsu_byte_eco,power_mw,95.1417
lsu_byte_eco,setup_slack_ns,0.02205
lsu_byte_eco,synth_cells,34066
lsu_byte_eco,timed_endpoints,32932
lsu_byte_eco,wire_length_um,343178
lsu_eco,bench_load_latency_cycles,6
lsu_eco,bench_ops_per_cycle,2
lsu_eco,cell_area_um2,7008.91
lsu_eco,core_area_um2,18686.3
lsu_eco,die_area_um2,19530.8
lsu_eco,eco_instance_change_pct,0.0910975
lsu_eco,excepted_endpoints,14800
lsu_eco,exceptions,20
lsu_eco,hold_slack_ns,0.013124
lsu_eco,max_delays_ns,16.111
lsu_eco,period_ns,1.111
lsu_eco,power_mw,95.1237
lsu_eco,setup_slack_ns,0.022328
lsu_eco,synth_cells,33865
lsu_eco,timed_endpoints,32932
lsu_eco,wire_length_um,342730
