name,figure,value
hagen_che,bench_latency_cycles,14
hagen_che,bench_symbol_cycles,13984
hagen_che,cell_area_um2,1.07708e+06
hagen_che,core_area_um2,4.91098e+06
hagen_che,die_area_um2,5.01203e+06
hagen_che,excepted_endpoints,2106
hagen_che,exceptions,24
hagen_che,hold_slack_ns,0.058951
hagen_che,max_delays_ns,71.937
hagen_che,period_ns,10.937
hagen_che,power_mw,158.263
hagen_che,setup_slack_ns,0.235586
hagen_che,synth_cells,80544
hagen_che,timed_endpoints,47919
hagen_che,wire_length_um,4.47497e+06
hagen_che_eco1,bench_latency_cycles,14
hagen_che_eco1,bench_symbol_cycles,13984
hagen_che_eco1,cell_area_um2,1.07762e+06
hagen_che_eco1,core_area_um2,4.91098e+06
hagen_che_eco1,die_area_um2,5.01203e+06
hagen_che_eco1,eco_cells_added_and_moved,67
hagen_che_eco1,eco_cells_removed,13
hagen_che_eco1,eco_cells_resized,40
hagen_che_eco1,eco_nets_rerouted,189
hagen_che_eco1,excepted_endpoints,2106
hagen_che_eco1,exceptions,24
hagen_che_eco1,hold_slack_ns,0.061474
hagen_che_eco1,max_delays_ns,71.937
hagen_che_eco1,period_ns,10.937
hagen_che_eco1,power_mw,158.271
hagen_che_eco1,setup_slack_ns,0.237535
hagen_che_eco1,synth_cells,80605
hagen_che_eco1,timed_endpoints,47949
hagen_che_eco1,wire_length_um,4.48089e+06
hagen_che_eco2,bench_latency_cycles,14
hagen_che_eco2,bench_symbol_cycles,13984
hagen_che_eco2,cell_area_um2,1.0819e+06
hagen_che_eco2,core_area_um2,4.91098e+06
hagen_che_eco2,die_area_um2,5.01203e+06
hagen_che_eco2,eco_cells_added_and_moved,340
hagen_che_eco2,eco_cells_removed,1
hagen_che_eco2,eco_cells_resized,90
hagen_che_eco2,eco_nets_rerouted,745
hagen_che_eco2,excepted_endpoints,2106
hagen_che_eco2,exceptions,24
hagen_che_eco2,hold_slack_ns,0.061817
hagen_che_eco2,max_delays_ns,71.937
hagen_che_eco2,period_ns,10.937
hagen_che_eco2,power_mw,158.293
hagen_che_eco2,setup_slack_ns,0.207431
hagen_che_eco2,synth_cells,80919
hagen_che_eco2,timed_endpoints,47949
hagen_che_eco2,wire_length_um,4.50864e+06
