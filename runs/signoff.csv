name,figure,value
mlse_lane,bench_cycles,2101
mlse_lane,bench_symbols_per_cycle,64
mlse_lane,cell_area_um2,2560.99
mlse_lane,core_area_um2,125917
mlse_lane,die_area_um2,126177
mlse_lane,excepted_endpoints,1275
mlse_lane,exceptions,10
mlse_lane,hold_slack_ns,0.016365
mlse_lane,max_delays_ns,1
mlse_lane,period_ns,1
mlse_lane,power_mw,408.236
mlse_lane,setup_slack_ns,0.005528
mlse_lane,synth_cells,8609
mlse_lane,timed_endpoints,15801
mlse_lane,wire_length_um,462816
mlse_tile,bench_cycles,2101
mlse_tile,bench_symbols_per_cycle,64
mlse_tile,cell_area_um2,4436.21
mlse_tile,core_area_um2,6767.85
mlse_tile,die_area_um2,6786.69
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,1
mlse_tile,hold_slack_ns,0.003753
mlse_tile,period_ns,1
mlse_tile,power_mw,24.2888
mlse_tile,setup_slack_ns,0.006658
mlse_tile,synth_cells,33794
mlse_tile,timed_endpoints,19655
mlse_tile,wire_length_um,163874
