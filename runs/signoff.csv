name,figure,value
obv,bench_fill_cycles,1226
obv,bench_line_cycles,1292
obv,cell_area_um2,2.48978e+06
obv,core_area_um2,6.87046e+06
obv,die_area_um2,6.98791e+06
obv,excepted_endpoints,3876
obv,exceptions,85
obv,hold_slack_ns,0.107431
obv,max_delays_ns,45.155
obv,multicycles,3
obv,period_ns,7.692
obv,power_mw,50.4514
obv,setup_slack_ns,0.153377
obv,synth_cells,98033
obv,timed_endpoints,194073
obv,wire_length_um,1.07893e+07
