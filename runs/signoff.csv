name,figure,value
merapi_ofr,bench_power_from_ns,29797
merapi_ofr,bench_power_to_ns,59515
merapi_ofr,bench_straddle_cycles,40118
merapi_ofr,bench_tile_cycles,40122
merapi_ofr,bench_window_edges_cycles,40118
merapi_ofr,cell_area_um2,16539.4
merapi_ofr,core_area_um2,80561.5
merapi_ofr,die_area_um2,80561.5
merapi_ofr,excepted_endpoints,4256
merapi_ofr,exceptions,12
merapi_ofr,hold_slack_ns,0.008674
merapi_ofr,max_delays_ns,10.7407
merapi_ofr,period_ns,0.7407
merapi_ofr,power_mw,162.607
merapi_ofr,setup_slack_ns,-0.032958
merapi_ofr,synth_cells,75242
merapi_ofr,timed_endpoints,96007
merapi_ofr,wire_length_um,1.56063e+06
