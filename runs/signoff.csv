name,figure,value
hge,bench_flush_cycles,274
hge,bench_increments_per_cycle,8
hge,bench_long_run_increments_per_cycle,7.054
hge,cell_area_um2,14703.2
hge,core_area_um2,27104.9
hge,die_area_um2,27823.7
hge,excepted_endpoints,48
hge,exceptions,18
hge,hold_slack_ns,7.2e-05
hge,max_delays_ns,1.25
hge,period_ns,1.25
hge,power_mw,48.1592
hge,setup_slack_ns,0.010173
hge,synth_cells,117217
hge,timed_endpoints,18818
hge,wire_length_um,482815
