name,figure,value
obv,bench_fill_cycles,1226
obv,bench_line_cycles,1292
obv,cell_area_um2,2.48953e+06
obv,core_area_um2,6.87046e+06
obv,die_area_um2,6.98791e+06
obv,excepted_endpoints,3876
obv,exceptions,85
obv,hold_slack_ns,0.067643
obv,max_delays_ns,45.155
obv,multicycles,3
obv,period_ns,7.692
obv,power_mw,48.7274
obv,setup_slack_ns,0.134824
obv,synth_cells,98099
obv,timed_endpoints,194003
obv,wire_length_um,1.04815e+07
