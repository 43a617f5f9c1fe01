name,figure,value
hge,bench_flush_cycles,274
hge,bench_increments_per_cycle,8
hge,bench_long_run_increments_per_cycle,7.049
hge,cell_area_um2,11745.4
hge,core_area_um2,22826.5
hge,die_area_um2,23486.5
hge,excepted_endpoints,48
hge,exceptions,18
hge,hold_slack_ns,0.015973
hge,max_delays_ns,1.25
hge,period_ns,1.25
hge,power_mw,50.007
hge,setup_slack_ns,0.010947
hge,synth_cells,105196
hge,timed_endpoints,31482
hge,wire_length_um,417560
hge_dual,bench_flush_cycles,328
hge_dual,bench_increments_per_cycle,8
hge_dual,bench_long_run_increments_per_cycle,8
hge_dual,cell_area_um2,14313.2
hge_dual,core_area_um2,30357.2
hge_dual,die_area_um2,31117.7
hge_dual,excepted_endpoints,184
hge_dual,exceptions,18
hge_dual,hold_slack_ns,0.011332
hge_dual,max_delays_ns,1.25
hge_dual,period_ns,1.25
hge_dual,power_mw,74.3841
hge_dual,setup_slack_ns,0.0126
hge_dual,synth_cells,127964
hge_dual,timed_endpoints,38142
hge_dual,wire_length_um,527313
hge_eco,bench_flush_cycles,274
hge_eco,bench_increments_per_cycle,8
hge_eco,bench_long_run_increments_per_cycle,7.049
hge_eco,cell_area_um2,11876
hge_eco,core_area_um2,22826.5
hge_eco,die_area_um2,23486.5
hge_eco,eco_added_cells,1588
hge_eco,excepted_endpoints,52
hge_eco,exceptions,18
hge_eco,hold_slack_ns,0.014004
hge_eco,max_delays_ns,1.25
hge_eco,period_ns,1.25
hge_eco,power_mw,50.0167
hge_eco,setup_slack_ns,0.010674
hge_eco,synth_cells,105401
hge_eco,timed_endpoints,31506
hge_eco,wire_length_um,420637
hge_metal,bench_flush_cycles,274
hge_metal,bench_increments_per_cycle,8
hge_metal,bench_long_run_increments_per_cycle,7.049
hge_metal,cell_area_um2,11876
hge_metal,core_area_um2,22826.5
hge_metal,die_area_um2,23486.5
hge_metal,excepted_endpoints,52
hge_metal,exceptions,18
hge_metal,hold_slack_ns,0.014196
hge_metal,max_delays_ns,1.25
hge_metal,period_ns,1.25
hge_metal,power_mw,50.018
hge_metal,setup_slack_ns,0.010495
hge_metal,synth_cells,105600
hge_metal,timed_endpoints,31518
hge_metal,wire_length_um,421257
