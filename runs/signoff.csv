name,figure,value
hge,bench_flush_cycles,274
hge,bench_increments_per_cycle,8
hge,bench_long_run_increments_per_cycle,7.058
hge,cell_area_um2,14825.2
hge,core_area_um2,27104.9
hge,die_area_um2,27823.7
hge,excepted_endpoints,48
hge,exceptions,18
hge,hold_slack_ns,0.013529
hge,max_delays_ns,1.25
hge,period_ns,1.25
hge,power_mw,48.1006
hge,setup_slack_ns,0.010415
hge,synth_cells,116529
hge,timed_endpoints,18830
hge,wire_length_um,468363
