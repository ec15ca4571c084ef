name,figure,value
exi,bench_bist_cycles,2582
exi,bench_cycles,23890
exi,bench_hotkey_lookups_per_kcycle,454
exi,bench_late_expiries,0
exi,bench_latency_first_node,11
exi,bench_latency_per_node,3
exi,bench_lookups_per_kcycle,1000
exi,bench_peak_reorder,31
exi,bench_window_misses,0
exi,cell_area_um2,12801.3
exi,core_area_um2,75847.6
exi,die_area_um2,75847.6
exi,excepted_endpoints,964
exi,exceptions,18
exi,hold_slack_ns,0.017729
exi,max_delays_ns,11.25
exi,period_ns,1.25
exi,power_mw,113.624
exi,setup_slack_ns,0.131123
exi,synth_cells,62252
exi,timed_endpoints,110520
exi,wire_length_um,1.13498e+06
