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
