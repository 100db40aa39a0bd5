name,figure,value
ifu,bench_cycles,34333
ifu,bench_loop_packets_per_kcycle,936
ifu,bench_mix_packets_per_kcycle,167
ifu,bench_packets_per_kcycle,1000
ifu,cell_area_um2,447161
ifu,core_area_um2,2.89329e+06
ifu,die_area_um2,2.97426e+06
ifu,excepted_endpoints,16978
ifu,exceptions,10
ifu,hold_slack_ns,0.062878
ifu,max_delays_ns,12.5
ifu,period_ns,12.5
ifu,power_mw,92.6484
ifu,setup_slack_ns,0.113156
ifu,synth_cells,31997
ifu,timed_endpoints,38343
ifu,wire_length_um,3.063e+06
ifu_eco,bench_cycles,38201
ifu_eco,bench_loop_packets_per_kcycle,802
ifu_eco,bench_mix_packets_per_kcycle,167
ifu_eco,bench_packets_per_kcycle,1000
ifu_eco,bench_short_loop_packets_per_kcycle,714
ifu_eco,cell_area_um2,447294
ifu_eco,core_area_um2,2.89329e+06
ifu_eco,die_area_um2,2.97426e+06
ifu_eco,eco_cells_added_or_moved,17
ifu_eco,excepted_endpoints,16982
ifu_eco,exceptions,10
ifu_eco,hold_slack_ns,0.062626
ifu_eco,max_delays_ns,12.5
ifu_eco,period_ns,12.5
ifu_eco,power_mw,94.2471
ifu_eco,setup_slack_ns,-4.39701
ifu_eco,synth_cells,32133
ifu_eco,timed_endpoints,38350
ifu_eco,wire_length_um,3.06657e+06
