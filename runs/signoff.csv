name,figure,value
sod_lane,bench_lane_symbols_per_cycle,0.9988
sod_lane,bench_loop_latency_cycles,11
sod_lane,cell_area_um2,4311.79
sod_lane,core_area_um2,8013.17
sod_lane,die_area_um2,8432.64
sod_lane,excepted_endpoints,4
sod_lane,exceptions,6
sod_lane,hold_slack_ns,0.006117
sod_lane,max_delays_ns,6
sod_lane,period_ns,1
sod_lane,power_mw,25.1904
sod_lane,setup_slack_ns,0.008704
sod_lane,synth_cells,31276
sod_lane,timed_endpoints,13550
sod_lane,wire_length_um,149053
