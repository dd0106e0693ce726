name,figure,value
cce,bench_burst_cycles,3276
cce,cell_area_um2,724041
cce,core_area_um2,3.08075e+06
cce,die_area_um2,3.16155e+06
cce,excepted_endpoints,1230
cce,exceptions,16
cce,hold_slack_ns,0.037602
cce,max_delays_ns,12.5
cce,period_ns,12.5
cce,power_mw,128.58
cce,setup_slack_ns,-1.0462
cce,synth_cells,87060
cce,timed_endpoints,39266
cce,wire_length_um,3.69267e+06
cce_eco,bench_burst_cycles,3276
cce_eco,cell_area_um2,725846
cce_eco,core_area_um2,3.08075e+06
cce_eco,die_area_um2,3.16155e+06
cce_eco,excepted_endpoints,1230
cce_eco,exceptions,16
cce_eco,hold_slack_ns,0.028025
cce_eco,max_delays_ns,12.5
cce_eco,period_ns,12.5
cce_eco,power_mw,128.848
cce_eco,setup_slack_ns,-1.49847
cce_eco,synth_cells,87060
cce_eco,timed_endpoints,39266
cce_eco,wire_length_um,3.78666e+06
