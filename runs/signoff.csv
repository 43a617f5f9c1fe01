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
