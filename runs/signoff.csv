name,figure,value
ifu,bench_cycles,34333
ifu,bench_loop_packets_per_kcycle,936
ifu,bench_mix_packets_per_kcycle,167
ifu,bench_packets_per_kcycle,1000
ifu,cell_area_um2,457023
ifu,core_area_um2,2.88726e+06
ifu,die_area_um2,2.96792e+06
ifu,excepted_endpoints,16968
ifu,exceptions,10
ifu,hold_slack_ns,0.052417
ifu,max_delays_ns,12.5
ifu,period_ns,12.5
ifu,power_mw,92.3906
ifu,setup_slack_ns,0.207548
ifu,synth_cells,31997
ifu,timed_endpoints,38338
ifu,wire_length_um,2.99598e+06
