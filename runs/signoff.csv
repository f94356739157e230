name,figure,value
obv,bench_fill_cycles,1226
obv,bench_line_cycles,1292
obv,cell_area_um2,2.46057e+06
obv,core_area_um2,6.87046e+06
obv,die_area_um2,6.98791e+06
obv,excepted_endpoints,3908
obv,exceptions,77
obv,hold_slack_ns,0.118928
obv,max_delays_ns,45.155
obv,multicycles,3
obv,period_ns,7.692
obv,power_mw,55.9546
obv,setup_slack_ns,0.088337
obv,synth_cells,97244
obv,timed_endpoints,193954
obv,wire_length_um,9.73727e+06
