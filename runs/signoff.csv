name,figure,value
ifu,bench_cycles,34333
ifu,bench_loop_packets_per_kcycle,936
ifu,bench_mix_packets_per_kcycle,167
ifu,bench_packets_per_kcycle,1000
ifu,cell_area_um2,473772
ifu,core_area_um2,2.89329e+06
ifu,die_area_um2,2.97426e+06
ifu,excepted_endpoints,16980
ifu,exceptions,10
ifu,hold_slack_ns,0.075515
ifu,max_delays_ns,12.5
ifu,period_ns,12.5
ifu,power_mw,94.7785
ifu,setup_slack_ns,0.009265
ifu,synth_cells,32888
ifu,timed_endpoints,38414
ifu,wire_length_um,3.07422e+06
ifu_eco,bench_cycles,38201
ifu_eco,bench_loop_packets_per_kcycle,802
ifu_eco,bench_mix_packets_per_kcycle,167
ifu_eco,bench_packets_per_kcycle,1000
ifu_eco,bench_short_loop_packets_per_kcycle,714
ifu_eco,cell_area_um2,473863
ifu_eco,core_area_um2,2.89329e+06
ifu_eco,die_area_um2,2.97426e+06
ifu_eco,eco_cells_added_or_moved,14
ifu_eco,excepted_endpoints,16984
ifu_eco,exceptions,10
ifu_eco,hold_slack_ns,0.075552
ifu_eco,max_delays_ns,12.5
ifu_eco,period_ns,12.5
ifu_eco,power_mw,96.3288
ifu_eco,setup_slack_ns,0.008646
ifu_eco,synth_cells,34723
ifu_eco,timed_endpoints,38421
ifu_eco,wire_length_um,3.07607e+06
ifu_eco_metal,bench_cycles,38201
ifu_eco_metal,bench_loop_packets_per_kcycle,802
ifu_eco_metal,bench_mix_packets_per_kcycle,167
ifu_eco_metal,bench_packets_per_kcycle,1000
ifu_eco_metal,bench_short_loop_packets_per_kcycle,714
ifu_eco_metal,cell_area_um2,473863
ifu_eco_metal,core_area_um2,2.89329e+06
ifu_eco_metal,die_area_um2,2.97426e+06
ifu_eco_metal,excepted_endpoints,16984
ifu_eco_metal,exceptions,10
ifu_eco_metal,hold_slack_ns,0.075544
ifu_eco_metal,max_delays_ns,12.5
ifu_eco_metal,metal_cells_added_or_moved,0
ifu_eco_metal,period_ns,12.5
ifu_eco_metal,power_mw,96.341
ifu_eco_metal,setup_slack_ns,0.010081
ifu_eco_metal,synth_cells,33979
ifu_eco_metal,timed_endpoints,38421
ifu_eco_metal,wire_length_um,3.07732e+06
ifu_metal,bench_cycles,34333
ifu_metal,bench_loop_packets_per_kcycle,936
ifu_metal,bench_mix_packets_per_kcycle,167
ifu_metal,bench_packets_per_kcycle,1000
ifu_metal,cell_area_um2,473772
ifu_metal,core_area_um2,2.89329e+06
ifu_metal,die_area_um2,2.97426e+06
ifu_metal,excepted_endpoints,16980
ifu_metal,exceptions,10
ifu_metal,hold_slack_ns,0.075493
ifu_metal,max_delays_ns,12.5
ifu_metal,metal_cells_added_or_moved,0
ifu_metal,period_ns,12.5
ifu_metal,power_mw,94.7909
ifu_metal,setup_slack_ns,0.010536
ifu_metal,synth_cells,34284
ifu_metal,timed_endpoints,38414
ifu_metal,wire_length_um,3.07547e+06
