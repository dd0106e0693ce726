name,figure,value
cce,bench_burst_cycles,3276
cce,cell_area_um2,705218
cce,core_area_um2,3.08542e+06
cce,die_area_um2,3.16754e+06
cce,excepted_endpoints,1228
cce,exceptions,16
cce,hold_slack_ns,-0.403745
cce,max_delays_ns,12.5
cce,period_ns,12.5
cce,power_mw,134.603
cce,setup_slack_ns,-10.7732
cce,synth_cells,86844
cce,timed_endpoints,39148
cce,wire_length_um,4.40863e+06
