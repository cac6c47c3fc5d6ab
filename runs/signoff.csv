name,figure,value
rpc,bench_cycles,35869
rpc,bench_hammer_other_bank_moves,308
rpc,bench_idle_end_ns,3992
rpc,bench_idle_start_ns,1646
rpc,bench_lookups_per_kcycle,1000
rpc,bench_move_lines_per_kcycle,500
rpc,bench_move_lines_per_kcycle_latency128,385
rpc,bench_move_lines_per_kcycle_latency64,500
rpc,bench_moves_in_flight_latency128,55
rpc,bench_one_bank_lookups_per_kcycle,953
rpc,cell_area_um2,8391.62
rpc,core_area_um2,28751.4
rpc,die_area_um2,30265.1
rpc,excepted_endpoints,140
rpc,exceptions,18
rpc,hold_slack_ns,0.003953
rpc,max_delays_ns,16.6
rpc,period_ns,1.06667
rpc,power_mw,83.3533
rpc,setup_slack_ns,0.001396
rpc,synth_cells,52116
rpc,timed_endpoints,40620
rpc,wire_length_um,619906
rpc_eco1,bench_cycles,35869
rpc_eco1,bench_hammer_other_bank_moves,308
rpc_eco1,bench_idle_end_ns,3992
rpc_eco1,bench_idle_start_ns,1646
rpc_eco1,bench_lookups_per_kcycle,1000
rpc_eco1,bench_move_lines_per_kcycle,500
rpc_eco1,bench_move_lines_per_kcycle_latency128,385
rpc_eco1,bench_move_lines_per_kcycle_latency64,500
rpc_eco1,bench_moves_in_flight_latency128,55
rpc_eco1,bench_one_bank_lookups_per_kcycle,953
rpc_eco1,cell_area_um2,8395.44
rpc_eco1,core_area_um2,28751.4
rpc_eco1,die_area_um2,30265.1
rpc_eco1,excepted_endpoints,140
rpc_eco1,exceptions,18
rpc_eco1,hold_slack_ns,0.002623
rpc_eco1,max_delays_ns,16.6
rpc_eco1,period_ns,1.06667
rpc_eco1,power_mw,83.3581
rpc_eco1,setup_slack_ns,0.001399
rpc_eco1,synth_cells,52189
rpc_eco1,timed_endpoints,40636
rpc_eco1,wire_length_um,620422
rpc_strip,bench_cycles,35869
rpc_strip,bench_hammer_other_bank_moves,308
rpc_strip,bench_idle_end_ns,3992
rpc_strip,bench_idle_start_ns,1646
rpc_strip,bench_lookups_per_kcycle,1000
rpc_strip,bench_move_lines_per_kcycle,500
rpc_strip,bench_move_lines_per_kcycle_latency128,385
rpc_strip,bench_move_lines_per_kcycle_latency64,500
rpc_strip,bench_moves_in_flight_latency128,55
rpc_strip,bench_one_bank_lookups_per_kcycle,953
rpc_strip,cell_area_um2,8401.7
rpc_strip,core_area_um2,27574.4
rpc_strip,die_area_um2,29063.7
rpc_strip,excepted_endpoints,140
rpc_strip,exceptions,18
rpc_strip,hold_slack_ns,0.003334
rpc_strip,max_delays_ns,16.6
rpc_strip,period_ns,1.06667
rpc_strip,power_mw,83.3937
rpc_strip,setup_slack_ns,0.006471
rpc_strip,synth_cells,52116
rpc_strip,timed_endpoints,40620
rpc_strip,wire_length_um,635264
rpc_strip_eco1,bench_cycles,35869
rpc_strip_eco1,bench_hammer_other_bank_moves,308
rpc_strip_eco1,bench_idle_end_ns,3992
rpc_strip_eco1,bench_idle_start_ns,1646
rpc_strip_eco1,bench_lookups_per_kcycle,1000
rpc_strip_eco1,bench_move_lines_per_kcycle,500
rpc_strip_eco1,bench_move_lines_per_kcycle_latency128,385
rpc_strip_eco1,bench_move_lines_per_kcycle_latency64,500
rpc_strip_eco1,bench_moves_in_flight_latency128,55
rpc_strip_eco1,bench_one_bank_lookups_per_kcycle,953
rpc_strip_eco1,cell_area_um2,8405.59
rpc_strip_eco1,core_area_um2,27574.4
rpc_strip_eco1,die_area_um2,29063.7
rpc_strip_eco1,excepted_endpoints,140
rpc_strip_eco1,exceptions,18
rpc_strip_eco1,hold_slack_ns,0.003334
rpc_strip_eco1,max_delays_ns,16.6
rpc_strip_eco1,period_ns,1.06667
rpc_strip_eco1,power_mw,83.4003
rpc_strip_eco1,setup_slack_ns,0.006438
rpc_strip_eco1,synth_cells,52189
rpc_strip_eco1,timed_endpoints,40636
rpc_strip_eco1,wire_length_um,635726
