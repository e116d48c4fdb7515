name,figure,value
lsq_slice,bench_loads_in_flight_pct,100
lsq_slice,bench_loads_per_cycle,1.969
lsq_slice,bench_ordering_searches_per_cycle,0.806
lsq_slice,bench_store_addresses_per_cycle,1.952
lsq_slice,bench_store_data_per_cycle,1.952
lsq_slice,bench_stores_in_flight_pct,100
lsq_slice,cell_area_um2,12500.4
lsq_slice,core_area_um2,17654.7
lsq_slice,die_area_um2,18227.5
lsq_slice,excepted_endpoints,0
lsq_slice,exceptions,2
lsq_slice,hold_slack_ns,0.008439
lsq_slice,period_ns,0.914286
lsq_slice,power_mw,63.6679
lsq_slice,setup_slack_ns,0.022611
lsq_slice,synth_cells,66214
lsq_slice,timed_endpoints,44114
lsq_slice,wire_length_um,650239
lsq_top,bench_loads_in_flight_pct,100
lsq_top,bench_loads_per_cycle,1.969
lsq_top,bench_ordering_searches_per_cycle,0.806
lsq_top,bench_store_addresses_per_cycle,1.952
lsq_top,bench_store_data_per_cycle,1.952
lsq_top,bench_stores_in_flight_pct,100
lsq_top,cell_area_um2,18737.3
lsq_top,core_area_um2,98198
lsq_top,die_area_um2,166303
lsq_top,excepted_endpoints,440
lsq_top,exceptions,18
lsq_top,hold_slack_ns,0.007321
lsq_top,max_delays_ns,0.914286
lsq_top,period_ns,0.914286
lsq_top,power_mw,330.072
lsq_top,setup_slack_ns,-0.01849
lsq_top,synth_cells,77968
lsq_top,timed_endpoints,87919
lsq_top,wire_length_um,2.05624e+06
