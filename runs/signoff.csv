name,figure,value
lsu,bench_load_latency_cycles,6
lsu,bench_ops_per_cycle,2
lsu,cell_area_um2,7009.64
lsu,core_area_um2,18686.3
lsu,die_area_um2,19530.8
lsu,excepted_endpoints,14882
lsu,exceptions,20
lsu,hold_slack_ns,0.015115
lsu,max_delays_ns,16.111
lsu,period_ns,1.111
lsu,power_mw,95.2346
lsu,setup_slack_ns,0.014365
lsu,synth_cells,34025
lsu,timed_endpoints,32956
lsu,wire_length_um,343841
lsu_byte_eco,bench_load_latency_cycles,6
lsu_byte_eco,bench_ops_per_cycle,2
lsu_byte_eco,cell_area_um2,7012.21
lsu_byte_eco,core_area_um2,18686.3
lsu_byte_eco,die_area_um2,19530.8
lsu_byte_eco,eco_instance_change_pct,0
lsu_byte_eco,excepted_endpoints,14882
lsu_byte_eco,exceptions,20
lsu_byte_eco,hold_slack_ns,0.015115
lsu_byte_eco,max_delays_ns,16.111
lsu_byte_eco,period_ns,1.111
lsu_byte_eco,power_mw,95.2596
lsu_byte_eco,setup_slack_ns,0.015125
lsu_byte_eco,synth_cells,33945
lsu_byte_eco,timed_endpoints,32956
lsu_byte_eco,wire_length_um,345124
lsu_eco,bench_load_latency_cycles,6
lsu_eco,bench_ops_per_cycle,2
lsu_eco,cell_area_um2,7012.21
lsu_eco,core_area_um2,18686.3
lsu_eco,die_area_um2,19530.8
lsu_eco,eco_instance_change_pct,0.0907626
lsu_eco,excepted_endpoints,14882
lsu_eco,exceptions,20
lsu_eco,hold_slack_ns,0.015115
lsu_eco,max_delays_ns,16.111
lsu_eco,period_ns,1.111
lsu_eco,power_mw,95.2405
lsu_eco,setup_slack_ns,0.014538
lsu_eco,synth_cells,33851
lsu_eco,timed_endpoints,32956
lsu_eco,wire_length_um,344662
