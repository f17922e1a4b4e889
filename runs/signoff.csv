name,figure,value
cpmd,bench_codeword_cycles,7296
cpmd,bench_pass_cycles,608
cpmd,cell_area_um2,23902.7
cpmd,core_area_um2,70074.1
cpmd,die_area_um2,71299.3
cpmd,excepted_endpoints,2174
cpmd,exceptions,8
cpmd,hold_slack_ns,0.008327
cpmd,max_delays_ns,10.741
cpmd,period_ns,0.741
cpmd,power_mw,191.268
cpmd,setup_slack_ns,0.00258
cpmd,synth_cells,142428
cpmd,timed_endpoints,116623
cpmd,wire_length_um,1.20635e+06
cpmd_eco,bench_codeword_cycles,7296
cpmd_eco,bench_pass_cycles,608
cpmd_eco,cell_area_um2,23826.8
cpmd_eco,core_area_um2,70074.1
cpmd_eco,die_area_um2,71299.3
cpmd_eco,excepted_endpoints,2172
cpmd_eco,exceptions,8
cpmd_eco,hold_slack_ns,0.007124
cpmd_eco,max_delays_ns,10.741
cpmd_eco,period_ns,0.741
cpmd_eco,power_mw,190.594
cpmd_eco,setup_slack_ns,0.00674
cpmd_eco,synth_cells,143261
cpmd_eco,timed_endpoints,116616
cpmd_eco,wire_length_um,1.19891e+06
