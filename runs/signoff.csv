name,figure,value
exi,bench_bist_cycles,2582
exi,bench_commands_dead_lane_per_kcycle,143
exi,bench_commands_dead_per_kcycle,166
exi,bench_commands_invalid_per_kcycle,250
exi,bench_cycles,45280
exi,bench_deletes_per_kcycle,43
exi,bench_hold_command_cycles,4401
exi,bench_hold_expiry_ticks_late,6
exi,bench_hold_live_count_after,181
exi,bench_hold_live_count_during,264
exi,bench_hold_stream_cycles,4442
exi,bench_hotkey_lookups_per_kcycle,454
exi,bench_inserts_lane_per_kcycle,59
exi,bench_inserts_per_kcycle,118
exi,bench_inserts_slot_per_kcycle,60
exi,bench_late_expiries,0
exi,bench_latency_first_node,11
exi,bench_latency_per_node,3
exi,bench_lookups_per_kcycle,999
exi,bench_lookups_per_kcycle_bimodal,999
exi,bench_lookups_per_kcycle_geometric,1000
exi,bench_lookups_per_kcycle_uniform,1000
exi,bench_peak_reorder,64
exi,bench_refreshes_per_kcycle,35
exi,bench_window_misses,0
exi,cell_area_um2,12710.1
exi,core_area_um2,75847.6
exi,die_area_um2,75847.6
exi,excepted_endpoints,1092
exi,exceptions,18
exi,hold_slack_ns,0.017458
exi,max_delays_ns,11.25
exi,period_ns,1.25
exi,power_mw,114.824
exi,setup_slack_ns,0.197624
exi,synth_cells,68459
exi,timed_endpoints,121372
exi,wire_length_um,1.16393e+06
exi_1g,bench_bist_cycles,2582
exi_1g,bench_commands_dead_lane_per_kcycle,143
exi_1g,bench_commands_dead_per_kcycle,166
exi_1g,bench_commands_invalid_per_kcycle,250
exi_1g,bench_cycles,45364
exi_1g,bench_deletes_per_kcycle,43
exi_1g,bench_hold_command_cycles,4431
exi_1g,bench_hold_expiry_ticks_late,6
exi_1g,bench_hold_live_count_after,183
exi_1g,bench_hold_live_count_during,266
exi_1g,bench_hold_stream_cycles,4472
exi_1g,bench_hotkey_lookups_per_kcycle,454
exi_1g,bench_inserts_lane_per_kcycle,59
exi_1g,bench_inserts_per_kcycle,118
exi_1g,bench_inserts_slot_per_kcycle,60
exi_1g,bench_late_expiries,0
exi_1g,bench_latency_first_node,11
exi_1g,bench_latency_per_node,3
exi_1g,bench_lookups_per_kcycle,999
exi_1g,bench_lookups_per_kcycle_bimodal,999
exi_1g,bench_lookups_per_kcycle_geometric,1000
exi_1g,bench_lookups_per_kcycle_uniform,1000
exi_1g,bench_peak_reorder,64
exi_1g,bench_refreshes_per_kcycle,34
exi_1g,bench_window_misses,0
exi_1g,cell_area_um2,12677.9
exi_1g,core_area_um2,75847.6
exi_1g,die_area_um2,75847.6
exi_1g,excepted_endpoints,1092
exi_1g,exceptions,23
exi_1g,hold_slack_ns,0.017598
exi_1g,max_delays_ns,12.25
exi_1g,period_ns,1
exi_1g,power_mw,142.757
exi_1g,setup_slack_ns,0.019887
exi_1g,synth_cells,68784
exi_1g,timed_endpoints,121372
exi_1g,wire_length_um,1.15506e+06
exi_1g_mbist,bench_bist_cycles,2582
exi_1g_mbist,bench_commands_dead_lane_per_kcycle,143
exi_1g_mbist,bench_commands_dead_per_kcycle,166
exi_1g_mbist,bench_commands_invalid_per_kcycle,250
exi_1g_mbist,bench_cycles,67847
exi_1g_mbist,bench_deletes_per_kcycle,43
exi_1g_mbist,bench_hold_command_cycles,4431
exi_1g_mbist,bench_hold_expiry_ticks_late,6
exi_1g_mbist,bench_hold_live_count_after,183
exi_1g_mbist,bench_hold_live_count_during,266
exi_1g_mbist,bench_hold_stream_cycles,4472
exi_1g_mbist,bench_hotkey_lookups_per_kcycle,454
exi_1g_mbist,bench_inserts_lane_per_kcycle,59
exi_1g_mbist,bench_inserts_per_kcycle,118
exi_1g_mbist,bench_inserts_slot_per_kcycle,60
exi_1g_mbist,bench_late_expiries,0
exi_1g_mbist,bench_latency_first_node,11
exi_1g_mbist,bench_latency_per_node,3
exi_1g_mbist,bench_lookups_per_kcycle,999
exi_1g_mbist,bench_lookups_per_kcycle_bimodal,999
exi_1g_mbist,bench_lookups_per_kcycle_geometric,1000
exi_1g_mbist,bench_lookups_per_kcycle_uniform,1000
exi_1g_mbist,bench_peak_reorder,64
exi_1g_mbist,bench_refreshes_per_kcycle,34
exi_1g_mbist,bench_window_misses,0
exi_1g_mbist,cell_area_um2,12677.9
exi_1g_mbist,core_area_um2,75847.6
exi_1g_mbist,die_area_um2,75847.6
exi_1g_mbist,excepted_endpoints,1092
exi_1g_mbist,exceptions,23
exi_1g_mbist,hold_slack_ns,0.017598
exi_1g_mbist,max_delays_ns,12.25
exi_1g_mbist,period_ns,1
exi_1g_mbist,power_mw,141.878
exi_1g_mbist,setup_slack_ns,0.019887
exi_1g_mbist,synth_cells,68784
exi_1g_mbist,timed_endpoints,121372
exi_1g_mbist,wire_length_um,1.15506e+06
exi_eco1,bench_bist_cycles,2582
exi_eco1,bench_commands_dead_lane_per_kcycle,143
exi_eco1,bench_commands_dead_per_kcycle,166
exi_eco1,bench_commands_invalid_per_kcycle,250
exi_eco1,bench_cycles,23834
exi_eco1,bench_deletes_per_kcycle,43
exi_eco1,bench_hold_command_cycles,4434
exi_eco1,bench_hold_expiry_ticks_late,6
exi_eco1,bench_hold_live_count_after,181
exi_eco1,bench_hold_live_count_during,264
exi_eco1,bench_hold_stream_cycles,4475
exi_eco1,bench_hotkey_lookups_per_kcycle,454
exi_eco1,bench_inserts_lane_per_kcycle,59
exi_eco1,bench_inserts_per_kcycle,118
exi_eco1,bench_inserts_slot_per_kcycle,60
exi_eco1,bench_late_expiries,0
exi_eco1,bench_latency_first_node,11
exi_eco1,bench_latency_per_node,3
exi_eco1,bench_lookups_per_kcycle,999
exi_eco1,bench_peak_reorder,32
exi_eco1,bench_refreshes_per_kcycle,35
exi_eco1,bench_window_misses,0
exi_eco1,cell_area_um2,11457.5
exi_eco1,core_area_um2,75847.6
exi_eco1,die_area_um2,75847.6
exi_eco1,excepted_endpoints,1092
exi_eco1,exceptions,18
exi_eco1,hold_slack_ns,0.01414
exi_eco1,max_delays_ns,11.25
exi_eco1,period_ns,1.25
exi_eco1,power_mw,113.593
exi_eco1,setup_slack_ns,0.158613
exi_eco1,synth_cells,61965
exi_eco1,timed_endpoints,110751
exi_eco1,wire_length_um,1.09242e+06
exi_eco1_mbist,bench_bist_cycles,2582
exi_eco1_mbist,bench_commands_dead_lane_per_kcycle,143
exi_eco1_mbist,bench_commands_dead_per_kcycle,166
exi_eco1_mbist,bench_commands_invalid_per_kcycle,250
exi_eco1_mbist,bench_cycles,65004
exi_eco1_mbist,bench_deletes_per_kcycle,43
exi_eco1_mbist,bench_hold_command_cycles,4434
exi_eco1_mbist,bench_hold_expiry_ticks_late,6
exi_eco1_mbist,bench_hold_live_count_after,181
exi_eco1_mbist,bench_hold_live_count_during,264
exi_eco1_mbist,bench_hold_stream_cycles,4475
exi_eco1_mbist,bench_hotkey_lookups_per_kcycle,454
exi_eco1_mbist,bench_inserts_lane_per_kcycle,59
exi_eco1_mbist,bench_inserts_per_kcycle,118
exi_eco1_mbist,bench_inserts_slot_per_kcycle,60
exi_eco1_mbist,bench_late_expiries,0
exi_eco1_mbist,bench_latency_first_node,11
exi_eco1_mbist,bench_latency_per_node,3
exi_eco1_mbist,bench_lookups_per_kcycle,999
exi_eco1_mbist,bench_peak_reorder,32
exi_eco1_mbist,bench_refreshes_per_kcycle,35
exi_eco1_mbist,bench_window_misses,0
exi_eco1_mbist,cell_area_um2,11457.5
exi_eco1_mbist,core_area_um2,75847.6
exi_eco1_mbist,die_area_um2,75847.6
exi_eco1_mbist,excepted_endpoints,1092
exi_eco1_mbist,exceptions,18
exi_eco1_mbist,hold_slack_ns,0.01414
exi_eco1_mbist,max_delays_ns,11.25
exi_eco1_mbist,period_ns,1.25
exi_eco1_mbist,power_mw,113.486
exi_eco1_mbist,setup_slack_ns,0.158613
exi_eco1_mbist,synth_cells,61965
exi_eco1_mbist,timed_endpoints,110751
exi_eco1_mbist,wire_length_um,1.09242e+06
exi_mbist,bench_bist_cycles,2582
exi_mbist,bench_commands_dead_lane_per_kcycle,143
exi_mbist,bench_commands_dead_per_kcycle,166
exi_mbist,bench_commands_invalid_per_kcycle,250
exi_mbist,bench_cycles,64972
exi_mbist,bench_deletes_per_kcycle,43
exi_mbist,bench_hold_command_cycles,4401
exi_mbist,bench_hold_expiry_ticks_late,6
exi_mbist,bench_hold_live_count_after,181
exi_mbist,bench_hold_live_count_during,264
exi_mbist,bench_hold_stream_cycles,4442
exi_mbist,bench_hotkey_lookups_per_kcycle,454
exi_mbist,bench_inserts_lane_per_kcycle,59
exi_mbist,bench_inserts_per_kcycle,118
exi_mbist,bench_inserts_slot_per_kcycle,60
exi_mbist,bench_late_expiries,0
exi_mbist,bench_latency_first_node,11
exi_mbist,bench_latency_per_node,3
exi_mbist,bench_lookups_per_kcycle,999
exi_mbist,bench_lookups_per_kcycle_bimodal,999
exi_mbist,bench_lookups_per_kcycle_geometric,1000
exi_mbist,bench_lookups_per_kcycle_uniform,1000
exi_mbist,bench_peak_reorder,64
exi_mbist,bench_refreshes_per_kcycle,35
exi_mbist,bench_window_misses,0
exi_mbist,cell_area_um2,12710.1
exi_mbist,core_area_um2,75847.6
exi_mbist,die_area_um2,75847.6
exi_mbist,excepted_endpoints,1092
exi_mbist,exceptions,18
exi_mbist,hold_slack_ns,0.017458
exi_mbist,max_delays_ns,11.25
exi_mbist,period_ns,1.25
exi_mbist,power_mw,114.216
exi_mbist,setup_slack_ns,0.197624
exi_mbist,synth_cells,68459
exi_mbist,timed_endpoints,121372
exi_mbist,wire_length_um,1.16393e+06
