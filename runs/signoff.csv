name,figure,value
anycast_resolver,bench_latency_cycles,17
anycast_resolver,bench_lookups_per_cycle,8
anycast_resolver,bench_sensor_follow_cycles,596
anycast_resolver,bench_workload_end_ns,7513
anycast_resolver,bench_workload_start_ns,5512
anycast_resolver,cell_area_um2,6718.7
anycast_resolver,core_area_um2,206379
anycast_resolver,die_area_um2,206556
anycast_resolver,excepted_endpoints,163
anycast_resolver,exceptions,15
anycast_resolver,hold_slack_ns,0.01291
anycast_resolver,max_delays_ns,2.001
anycast_resolver,period_ns,0.667
anycast_resolver,power_mw,393.855
anycast_resolver,setup_slack_ns,0.007861
anycast_resolver,synth_cells,26562
anycast_resolver,timed_endpoints,27384
anycast_resolver,wire_length_um,730997
anycast_resolver_eco,bench_latency_cycles,17
anycast_resolver_eco,bench_lookups_per_cycle,8
anycast_resolver_eco,bench_sensor_follow_cycles,596
anycast_resolver_eco,bench_workload_end_ns,7513
anycast_resolver_eco,bench_workload_start_ns,5512
anycast_resolver_eco,cell_area_um2,5577.49
anycast_resolver_eco,core_area_um2,206379
anycast_resolver_eco,die_area_um2,206556
anycast_resolver_eco,excepted_endpoints,181
anycast_resolver_eco,exceptions,16
anycast_resolver_eco,hold_slack_ns,0.00955
anycast_resolver_eco,max_delays_ns,2.001
anycast_resolver_eco,period_ns,0.667
anycast_resolver_eco,power_mw,386.364
anycast_resolver_eco,setup_slack_ns,0.011835
anycast_resolver_eco,synth_cells,26912
anycast_resolver_eco,timed_endpoints,27076
anycast_resolver_eco,wire_length_um,691559
resolver_lane,bench_latency_cycles,17
resolver_lane,bench_lookups_per_cycle,8
resolver_lane,bench_sensor_follow_cycles,596
resolver_lane,bench_workload_end_ns,7513
resolver_lane,bench_workload_start_ns,5512
resolver_lane,cell_area_um2,6063.38
resolver_lane,core_area_um2,14145.9
resolver_lane,die_area_um2,14678.7
resolver_lane,excepted_endpoints,0
resolver_lane,exceptions,4
resolver_lane,hold_slack_ns,0.009023
resolver_lane,period_ns,0.667
resolver_lane,power_mw,46.9048
resolver_lane,setup_slack_ns,0.025335
resolver_lane,synth_cells,31343
resolver_lane,timed_endpoints,31115
resolver_lane,wire_length_um,282765
