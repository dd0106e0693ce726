name,figure,value
cce,bench_burst_cycles,3276
cce,cell_area_um2,722333
cce,core_area_um2,3.08075e+06
cce,die_area_um2,3.16155e+06
cce,excepted_endpoints,1244
cce,exceptions,16
cce,hold_slack_ns,0.050136
cce,max_delays_ns,12.5
cce,period_ns,12.5
cce,power_mw,128.169
cce,setup_slack_ns,-0.581807
cce,synth_cells,87060
cce,timed_endpoints,39273
cce,wire_length_um,3.66427e+06
cce_eco,bench_burst_cycles,3276
cce_eco,cell_area_um2,723938
cce_eco,core_area_um2,3.08075e+06
cce_eco,die_area_um2,3.16155e+06
cce_eco,excepted_endpoints,1244
cce_eco,exceptions,16
cce_eco,hold_slack_ns,0.050136
cce_eco,max_delays_ns,12.5
cce_eco,period_ns,12.5
cce_eco,power_mw,128.395
cce_eco,setup_slack_ns,-0.942884
cce_eco,synth_cells,87060
cce_eco,timed_endpoints,39273
cce_eco,wire_length_um,3.74394e+06
