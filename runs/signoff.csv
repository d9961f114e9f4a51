name,figure,value
zs_slice,bench_max_latency_cycles,11
zs_slice,bench_quads_per_cycle,4
zs_slice,bench_same_position_gap_cycles,1
zs_slice,bench_tile_swap_stall_cycles,0
zs_slice,cell_area_um2,3940.24
zs_slice,core_area_um2,12054.9
zs_slice,die_area_um2,12351.9
zs_slice,excepted_endpoints,0
zs_slice,exceptions,4
zs_slice,hold_slack_ns,0.008022
zs_slice,period_ns,0.69
zs_slice,power_mw,39.9886
zs_slice,setup_slack_ns,0.03396
zs_slice,synth_cells,19838
zs_slice,timed_endpoints,24518
zs_slice,wire_length_um,320589
zs_top,bench_max_latency_cycles,11
zs_top,bench_quads_per_cycle,4
zs_top,bench_same_position_gap_cycles,1
zs_top,bench_tile_swap_stall_cycles,0
zs_top,cell_area_um2,14577.9
zs_top,core_area_um2,239081
zs_top,die_area_um2,241216
zs_top,excepted_endpoints,3242
zs_top,exceptions,22
zs_top,hold_slack_ns,0.007816
zs_top,max_delays_ns,2.07
zs_top,period_ns,0.69
zs_top,power_mw,376.704
zs_top,setup_slack_ns,0.007191
zs_top,synth_cells,52925
zs_top,timed_endpoints,96222
zs_top,wire_length_um,2.02806e+06
