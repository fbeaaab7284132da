name,figure,value
merapi_ofr,bench_power_from_ns,29798
merapi_ofr,bench_power_to_ns,59517
merapi_ofr,bench_straddle_cycles,40118
merapi_ofr,bench_tile_cycles,40123
merapi_ofr,bench_window_edges_cycles,40118
merapi_ofr,cell_area_um2,15778.4
merapi_ofr,core_area_um2,80670.7
merapi_ofr,die_area_um2,80670.7
merapi_ofr,excepted_endpoints,4288
merapi_ofr,exceptions,12
merapi_ofr,hold_slack_ns,0.000291
merapi_ofr,max_delays_ns,10.7407
merapi_ofr,period_ns,0.7407
merapi_ofr,power_mw,161.756
merapi_ofr,setup_slack_ns,0.00221
merapi_ofr,synth_cells,76952
merapi_ofr,timed_endpoints,96039
merapi_ofr,wire_length_um,1.54616e+06
merapi_ofr_eco,bench_power_from_ns,29798
merapi_ofr_eco,bench_power_to_ns,59517
merapi_ofr_eco,bench_straddle_cycles,40118
merapi_ofr_eco,bench_tile_cycles,40123
merapi_ofr_eco,bench_window_edges_cycles,40118
merapi_ofr_eco,cell_area_um2,16300.4
merapi_ofr_eco,core_area_um2,81684.7
merapi_ofr_eco,die_area_um2,81684.7
merapi_ofr_eco,excepted_endpoints,4258
merapi_ofr_eco,exceptions,12
merapi_ofr_eco,hold_slack_ns,0.009108
merapi_ofr_eco,max_delays_ns,10.7407
merapi_ofr_eco,period_ns,0.7407
merapi_ofr_eco,power_mw,163.972
merapi_ofr_eco,setup_slack_ns,0.004804
merapi_ofr_eco,synth_cells,76765
merapi_ofr_eco,timed_endpoints,96009
merapi_ofr_eco,wire_length_um,1.68719e+06
merapi_ofr_x4,bench_power_from_ns,17156
merapi_ofr_x4,bench_power_to_ns,34234
merapi_ofr_x4,bench_straddle_cycles,23051
merapi_ofr_x4,bench_tile_cycles,23056
merapi_ofr_x4,bench_window_edges_cycles,23051
merapi_ofr_x4,cell_area_um2,20754.4
merapi_ofr_x4,core_area_um2,90187.1
merapi_ofr_x4,die_area_um2,90187.1
merapi_ofr_x4,excepted_endpoints,4554
merapi_ofr_x4,exceptions,12
merapi_ofr_x4,hold_slack_ns,0.008201
merapi_ofr_x4,max_delays_ns,10.7407
merapi_ofr_x4,period_ns,0.7407
merapi_ofr_x4,power_mw,181.235
merapi_ofr_x4,setup_slack_ns,0.006369
merapi_ofr_x4,synth_cells,106852
merapi_ofr_x4,timed_endpoints,116183
merapi_ofr_x4,wire_length_um,1.69624e+06
merapi_ofr_x4_eco,bench_power_from_ns,17156
merapi_ofr_x4_eco,bench_power_to_ns,34234
merapi_ofr_x4_eco,bench_straddle_cycles,23051
merapi_ofr_x4_eco,bench_tile_cycles,23056
merapi_ofr_x4_eco,bench_window_edges_cycles,23051
merapi_ofr_x4_eco,cell_area_um2,21073.5
merapi_ofr_x4_eco,core_area_um2,90187.1
merapi_ofr_x4_eco,die_area_um2,90187.1
merapi_ofr_x4_eco,excepted_endpoints,4504
merapi_ofr_x4_eco,exceptions,12
merapi_ofr_x4_eco,hold_slack_ns,0.006414
merapi_ofr_x4_eco,max_delays_ns,10.7407
merapi_ofr_x4_eco,period_ns,0.7407
merapi_ofr_x4_eco,power_mw,183.198
merapi_ofr_x4_eco,setup_slack_ns,0.003713
merapi_ofr_x4_eco,synth_cells,105795
merapi_ofr_x4_eco,timed_endpoints,116155
merapi_ofr_x4_eco,wire_length_um,1.791e+06
