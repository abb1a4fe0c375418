name,figure,value
lane,bench_cycles_per_block,7
lane,bench_latency_cycles,27
lane,cell_area_um2,2166.44
lane,core_area_um2,4003.08
lane,die_area_um2,4292.35
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.007603
lane,period_ns,0.941
lane,power_mw,22.8018
lane,setup_slack_ns,0.013734
lane,synth_cells,12992
lane,timed_endpoints,9697
lane,wire_length_um,89733
lttpr,bench_cycles_per_block,7
lttpr,bench_latency_cycles,27
lttpr,cell_area_um2,2446.61
lttpr,core_area_um2,27461.7
lttpr,die_area_um2,28226.9
lttpr,excepted_endpoints,1354
lttpr,exceptions,14
lttpr,hold_slack_ns,0.005423
lttpr,max_delays_ns,10.941
lttpr,period_ns,0.941
lttpr,power_mw,167.289
lttpr,setup_slack_ns,0.010221
lttpr,synth_cells,12883
lttpr,timed_endpoints,17703
lttpr,wire_length_um,305169
