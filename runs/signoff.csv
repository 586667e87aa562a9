name,figure,value
lsu,bench_load_latency_cycles,6
lsu,bench_ops_per_cycle,2
lsu,cell_area_um2,6864.38
lsu,core_area_um2,18686.3
lsu,die_area_um2,19530.8
lsu,excepted_endpoints,14882
lsu,exceptions,20
lsu,hold_slack_ns,0.002881
lsu,max_delays_ns,16.111
lsu,period_ns,1.111
lsu,power_mw,95.1882
lsu,setup_slack_ns,0.014445
lsu,synth_cells,34025
lsu,timed_endpoints,32956
lsu,wire_length_um,340724
