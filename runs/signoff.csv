name,figure,value
lane,bench_cycles_per_block,7
lane,bench_latency_cycles,26
lane,cell_area_um2,2175.9
lane,core_area_um2,4003.08
lane,die_area_um2,4292.35
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.007465
lane,period_ns,0.941
lane,power_mw,13.0022
lane,setup_slack_ns,0.008754
lane,synth_cells,13051
lane,timed_endpoints,9704
lane,wire_length_um,95240.2
lane_eco,bench_cycles_per_block,7
lane_eco,bench_latency_cycles,26
lane_eco,cell_area_um2,2179.77
lane_eco,core_area_um2,4003.08
lane_eco,die_area_um2,4292.35
lane_eco,excepted_endpoints,0
lane_eco,exceptions,1
lane_eco,hold_slack_ns,0.007465
lane_eco,period_ns,0.941
lane_eco,power_mw,13.0036
lane_eco,setup_slack_ns,0.009331
lane_eco,synth_cells,12999
lane_eco,timed_endpoints,9704
lane_eco,wire_length_um,95826.7
lttpr,bench_cycles_per_block,7
lttpr,bench_latency_cycles,26
lttpr,cell_area_um2,2540.35
lttpr,core_area_um2,26334.5
lttpr,die_area_um2,27084
lttpr,excepted_endpoints,1374
lttpr,exceptions,14
lttpr,hold_slack_ns,0.005014
lttpr,max_delays_ns,10.941
lttpr,period_ns,0.941
lttpr,power_mw,82.6797
lttpr,setup_slack_ns,0.001278
lttpr,synth_cells,12938
lttpr,timed_endpoints,17808
lttpr,wire_length_um,331281
lttpr_eco,bench_cycles_per_block,7
lttpr_eco,bench_latency_cycles,26
lttpr_eco,cell_area_um2,2639.02
lttpr_eco,core_area_um2,26334.5
lttpr_eco,die_area_um2,27084
lttpr_eco,excepted_endpoints,1374
lttpr_eco,exceptions,14
lttpr_eco,hold_slack_ns,0.005377
lttpr_eco,max_delays_ns,10.941
lttpr_eco,period_ns,0.941
lttpr_eco,power_mw,83.0959
lttpr_eco,setup_slack_ns,0.003422
lttpr_eco,synth_cells,12938
lttpr_eco,timed_endpoints,17811
lttpr_eco,wire_length_um,337683
