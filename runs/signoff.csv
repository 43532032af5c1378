name,figure,value
hagen_che,bench_latency_cycles,14
hagen_che,bench_symbol_cycles,13984
hagen_che,cell_area_um2,1.07649e+06
hagen_che,core_area_um2,4.91098e+06
hagen_che,die_area_um2,5.01203e+06
hagen_che,excepted_endpoints,2062
hagen_che,exceptions,24
hagen_che,hold_slack_ns,0.059349
hagen_che,max_delays_ns,71.937
hagen_che,period_ns,10.937
hagen_che,power_mw,158.256
hagen_che,setup_slack_ns,0.213373
hagen_che,synth_cells,80544
hagen_che,timed_endpoints,47897
hagen_che,wire_length_um,4.47302e+06
hagen_che_eco1,bench_latency_cycles,14
hagen_che_eco1,bench_symbol_cycles,13984
hagen_che_eco1,cell_area_um2,1.07773e+06
hagen_che_eco1,core_area_um2,4.91098e+06
hagen_che_eco1,die_area_um2,5.01203e+06
hagen_che_eco1,eco_cells_added_and_moved,48
hagen_che_eco1,eco_cells_removed,13
hagen_che_eco1,eco_cells_resized,17
hagen_che_eco1,eco_nets_rerouted,259
hagen_che_eco1,excepted_endpoints,1992
hagen_che_eco1,exceptions,24
hagen_che_eco1,hold_slack_ns,0.054404
hagen_che_eco1,max_delays_ns,71.937
hagen_che_eco1,period_ns,10.937
hagen_che_eco1,power_mw,158.696
hagen_che_eco1,setup_slack_ns,0.119137
hagen_che_eco1,synth_cells,80513
hagen_che_eco1,timed_endpoints,47517
hagen_che_eco1,wire_length_um,4.46426e+06
hagen_che_eco2,bench_latency_cycles,14
hagen_che_eco2,bench_symbol_cycles,13984
hagen_che_eco2,cell_area_um2,1.08185e+06
hagen_che_eco2,core_area_um2,4.91098e+06
hagen_che_eco2,die_area_um2,5.01203e+06
hagen_che_eco2,eco_cells_added_and_moved,331
hagen_che_eco2,eco_cells_removed,2
hagen_che_eco2,eco_cells_resized,65
hagen_che_eco2,eco_nets_rerouted,722
hagen_che_eco2,excepted_endpoints,1992
hagen_che_eco2,exceptions,24
hagen_che_eco2,hold_slack_ns,0.054415
hagen_che_eco2,max_delays_ns,71.937
hagen_che_eco2,period_ns,10.937
hagen_che_eco2,power_mw,158.709
hagen_che_eco2,setup_slack_ns,0.119174
hagen_che_eco2,synth_cells,80497
hagen_che_eco2,timed_endpoints,47517
hagen_che_eco2,wire_length_um,4.49013e+06
