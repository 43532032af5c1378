name,figure,value
hagen_che,cell_area_um2,1.04692e+06
hagen_che,core_area_um2,4.84323e+06
hagen_che,die_area_um2,4.94337e+06
hagen_che,excepted_endpoints,1876
hagen_che,exceptions,24
hagen_che,hold_slack_ns,-0.374191
hagen_che,max_delays_ns,71.937
hagen_che,period_ns,10.937
hagen_che,power_mw,165.725
hagen_che,setup_slack_ns,-0.760938
hagen_che,timed_endpoints,46270
hagen_che,wire_length_um,4.69088e+06
