name,figure,value
lsu,bench_load_latency_cycles,6
lsu,bench_ops_per_cycle,2
lsu,cell_area_um2,7159.76
lsu,core_area_um2,18686.3
lsu,die_area_um2,19530.8
lsu,excepted_endpoints,15056
lsu,exceptions,20
lsu,hold_slack_ns,0.015806
lsu,max_delays_ns,16.111
lsu,period_ns,1.111
lsu,power_mw,95.5123
lsu,setup_slack_ns,0.010803
lsu,synth_cells,35058
lsu,timed_endpoints,33474
lsu,wire_length_um,348293
lsu_byte_eco,bench_load_latency_cycles,6
lsu_byte_eco,bench_ops_per_cycle,2
lsu_byte_eco,cell_area_um2,7162.32
lsu_byte_eco,core_area_um2,18686.3
lsu_byte_eco,die_area_um2,19530.8
lsu_byte_eco,eco_instance_change_pct,0
lsu_byte_eco,excepted_endpoints,15056
lsu_byte_eco,exceptions,20
lsu_byte_eco,hold_slack_ns,0.015622
lsu_byte_eco,max_delays_ns,16.111
lsu_byte_eco,period_ns,1.111
lsu_byte_eco,power_mw,95.5396
lsu_byte_eco,setup_slack_ns,0.011152
lsu_byte_eco,synth_cells,34882
lsu_byte_eco,timed_endpoints,33474
lsu_byte_eco,wire_length_um,349599
lsu_eco,bench_load_latency_cycles,6
lsu_eco,bench_ops_per_cycle,2
lsu_eco,cell_area_um2,7162.32
lsu_eco,core_area_um2,18686.3
lsu_eco,die_area_um2,19530.8
lsu_eco,eco_instance_change_pct,0.0885583
lsu_eco,excepted_endpoints,15056
lsu_eco,exceptions,20
lsu_eco,hold_slack_ns,0.015627
lsu_eco,max_delays_ns,16.111
lsu_eco,period_ns,1.111
lsu_eco,power_mw,95.5218
lsu_eco,setup_slack_ns,0.011152
lsu_eco,synth_cells,35033
lsu_eco,timed_endpoints,33474
lsu_eco,wire_length_um,349101
