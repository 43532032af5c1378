name,figure,value
hagen_che,bench_latency_cycles,14
hagen_che,bench_symbol_cycles,13984
hagen_che,cell_area_um2,1.05131e+06
hagen_che,core_area_um2,4.84323e+06
hagen_che,die_area_um2,4.94337e+06
hagen_che,excepted_endpoints,1944
hagen_che,exceptions,24
hagen_che,hold_slack_ns,-0.517105
hagen_che,max_delays_ns,71.937
hagen_che,period_ns,10.937
hagen_che,power_mw,166.676
hagen_che,setup_slack_ns,-0.123526
hagen_che,timed_endpoints,47814
hagen_che,wire_length_um,4.6052e+06
