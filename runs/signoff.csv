name,figure,value
mlse_lane,bench_cycles,2101
mlse_lane,bench_symbols_per_cycle,64
mlse_lane,cell_area_um2,2495.95
mlse_lane,core_area_um2,147921
mlse_lane,die_area_um2,148209
mlse_lane,excepted_endpoints,1788
mlse_lane,exceptions,10
mlse_lane,hold_slack_ns,0.000288
mlse_lane,max_delays_ns,1
mlse_lane,period_ns,1
mlse_lane,power_mw,465.517
mlse_lane,setup_slack_ns,0.006983
mlse_lane,synth_cells,7896
mlse_lane,timed_endpoints,13956
mlse_lane,wire_length_um,493106
mlse_tile,bench_cycles,2101
mlse_tile,bench_symbols_per_cycle,64
mlse_tile,cell_area_um2,5116.88
mlse_tile,core_area_um2,8082.67
mlse_tile,die_area_um2,8103.26
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.004415
mlse_tile,period_ns,1
mlse_tile,power_mw,27.8304
mlse_tile,setup_slack_ns,0.011732
mlse_tile,synth_cells,32965
mlse_tile,timed_endpoints,15486
mlse_tile,wire_length_um,178228
