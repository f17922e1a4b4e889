name,figure,value
cpmd,bench_codeword_cycles,7296
cpmd,bench_pass_cycles,608
cpmd,cell_area_um2,23798.5
cpmd,core_area_um2,70074.1
cpmd,die_area_um2,71299.3
cpmd,excepted_endpoints,2132
cpmd,exceptions,8
cpmd,hold_slack_ns,0.012667
cpmd,max_delays_ns,10.741
cpmd,period_ns,0.741
cpmd,power_mw,239.559
cpmd,setup_slack_ns,0.003214
cpmd,synth_cells,141904
cpmd,timed_endpoints,116427
cpmd,wire_length_um,1.22151e+06
