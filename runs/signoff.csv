name,figure,value
hagen_che,bench_latency_cycles,14
hagen_che,bench_symbol_cycles,13984
hagen_che,cell_area_um2,1.0773e+06
hagen_che,core_area_um2,4.91098e+06
hagen_che,die_area_um2,5.01203e+06
hagen_che,excepted_endpoints,1992
hagen_che,exceptions,24
hagen_che,hold_slack_ns,0.0542
hagen_che,max_delays_ns,71.937
hagen_che,period_ns,10.937
hagen_che,power_mw,158.694
hagen_che,setup_slack_ns,0.119246
hagen_che,synth_cells,80184
hagen_che,timed_endpoints,47487
hagen_che,wire_length_um,4.45886e+06
