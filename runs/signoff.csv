name,figure,value
bridgton_ess,bench_block_latency_cycles,67
bridgton_ess,bench_traffic_end_ns,48713.9
bridgton_ess,bench_traffic_start_ns,43676.8
bridgton_ess,bench_window_rate_pct,100
bridgton_ess,cell_area_um2,4172.88
bridgton_ess,core_area_um2,17108.8
bridgton_ess,die_area_um2,18291
bridgton_ess,excepted_endpoints,2588
bridgton_ess,exceptions,10
bridgton_ess,hold_slack_ns,0.006368
bridgton_ess,max_delays_ns,0.984
bridgton_ess,period_ns,0.984
bridgton_ess,power_mw,49.2141
bridgton_ess,setup_slack_ns,0.033563
bridgton_ess,synth_cells,25705
bridgton_ess,timed_endpoints,21126
bridgton_ess,wire_length_um,199657
bridgton_ess-eco1,bench_block_latency_cycles,67
bridgton_ess-eco1,bench_traffic_end_ns,51865.7
bridgton_ess-eco1,bench_traffic_start_ns,46828.6
bridgton_ess-eco1,bench_window_rate_pct,100
bridgton_ess-eco1,cell_area_um2,4173.23
bridgton_ess-eco1,core_area_um2,17108.8
bridgton_ess-eco1,die_area_um2,18291
bridgton_ess-eco1,excepted_endpoints,2588
bridgton_ess-eco1,exceptions,10
bridgton_ess-eco1,hold_slack_ns,0.006374
bridgton_ess-eco1,max_delays_ns,0.984
bridgton_ess-eco1,period_ns,0.984
bridgton_ess-eco1,power_mw,49.2935
bridgton_ess-eco1,setup_slack_ns,0.033563
bridgton_ess-eco1,synth_cells,26023
bridgton_ess-eco1,timed_endpoints,21126
bridgton_ess-eco1,wire_length_um,199687
bridgton_ess-eco3,bench_block_latency_cycles,67
bridgton_ess-eco3,bench_traffic_end_ns,51865.7
bridgton_ess-eco3,bench_traffic_start_ns,46828.6
bridgton_ess-eco3,bench_window_rate_pct,100
bridgton_ess-eco3,cell_area_um2,4173.32
bridgton_ess-eco3,core_area_um2,17108.8
bridgton_ess-eco3,die_area_um2,18291
bridgton_ess-eco3,excepted_endpoints,2588
bridgton_ess-eco3,exceptions,10
bridgton_ess-eco3,hold_slack_ns,0.006377
bridgton_ess-eco3,max_delays_ns,0.984
bridgton_ess-eco3,period_ns,0.984
bridgton_ess-eco3,power_mw,49.2936
bridgton_ess-eco3,setup_slack_ns,0.03357
bridgton_ess-eco3,synth_cells,25747
bridgton_ess-eco3,timed_endpoints,21126
bridgton_ess-eco3,wire_length_um,199732
bridgton_ess_140gbd,bench_block_latency_cycles,67
bridgton_ess_140gbd,bench_traffic_end_ns,51427.1
bridgton_ess_140gbd,bench_traffic_start_ns,46748.4
bridgton_ess_140gbd,bench_window_rate_pct,100
bridgton_ess_140gbd,cell_area_um2,4339.71
bridgton_ess_140gbd,core_area_um2,17108.8
bridgton_ess_140gbd,die_area_um2,18291
bridgton_ess_140gbd,excepted_endpoints,2588
bridgton_ess_140gbd,exceptions,10
bridgton_ess_140gbd,hold_slack_ns,0.006713
bridgton_ess_140gbd,max_delays_ns,0.914
bridgton_ess_140gbd,period_ns,0.914
bridgton_ess_140gbd,power_mw,53.0645
bridgton_ess_140gbd,setup_slack_ns,0.027421
bridgton_ess_140gbd,synth_cells,25572
bridgton_ess_140gbd,timed_endpoints,23238
bridgton_ess_140gbd,wire_length_um,211706
bridgton_ess_140gbd-eco3,bench_block_latency_cycles,67
bridgton_ess_140gbd-eco3,bench_traffic_end_ns,51427.1
bridgton_ess_140gbd-eco3,bench_traffic_start_ns,46748.4
bridgton_ess_140gbd-eco3,bench_window_rate_pct,100
bridgton_ess_140gbd-eco3,cell_area_um2,4339.68
bridgton_ess_140gbd-eco3,core_area_um2,17108.8
bridgton_ess_140gbd-eco3,die_area_um2,18291
bridgton_ess_140gbd-eco3,excepted_endpoints,2588
bridgton_ess_140gbd-eco3,exceptions,10
bridgton_ess_140gbd-eco3,hold_slack_ns,0.006713
bridgton_ess_140gbd-eco3,max_delays_ns,0.914
bridgton_ess_140gbd-eco3,period_ns,0.914
bridgton_ess_140gbd-eco3,power_mw,53.0644
bridgton_ess_140gbd-eco3,setup_slack_ns,0.027423
bridgton_ess_140gbd-eco3,synth_cells,25759
bridgton_ess_140gbd-eco3,timed_endpoints,23238
bridgton_ess_140gbd-eco3,wire_length_um,211636
bridgton_ess_compact,bench_block_latency_cycles,67
bridgton_ess_compact,bench_traffic_end_ns,51865.7
bridgton_ess_compact,bench_traffic_start_ns,46828.6
bridgton_ess_compact,bench_window_rate_pct,100
bridgton_ess_compact,cell_area_um2,4284.67
bridgton_ess_compact,core_area_um2,13882
bridgton_ess_compact,die_area_um2,14949
bridgton_ess_compact,excepted_endpoints,2588
bridgton_ess_compact,exceptions,10
bridgton_ess_compact,hold_slack_ns,0.007966
bridgton_ess_compact,max_delays_ns,0.984
bridgton_ess_compact,period_ns,0.984
bridgton_ess_compact,power_mw,48.5768
bridgton_ess_compact,setup_slack_ns,0.03842
bridgton_ess_compact,synth_cells,24829
bridgton_ess_compact,timed_endpoints,23310
bridgton_ess_compact,wire_length_um,181746
bridgton_ess_compact-eco2,bench_block_latency_cycles,67
bridgton_ess_compact-eco2,bench_traffic_end_ns,51865.7
bridgton_ess_compact-eco2,bench_traffic_start_ns,46828.6
bridgton_ess_compact-eco2,bench_window_rate_pct,100
bridgton_ess_compact-eco2,cell_area_um2,4284.67
bridgton_ess_compact-eco2,core_area_um2,13882
bridgton_ess_compact-eco2,die_area_um2,14949
bridgton_ess_compact-eco2,excepted_endpoints,2588
bridgton_ess_compact-eco2,exceptions,10
bridgton_ess_compact-eco2,hold_slack_ns,0.007942
bridgton_ess_compact-eco2,max_delays_ns,0.984
bridgton_ess_compact-eco2,period_ns,0.984
bridgton_ess_compact-eco2,power_mw,48.5771
bridgton_ess_compact-eco2,setup_slack_ns,0.03842
bridgton_ess_compact-eco2,synth_cells,24731
bridgton_ess_compact-eco2,timed_endpoints,23312
bridgton_ess_compact-eco2,wire_length_um,181996
bridgton_ess_compact_lp,bench_block_latency_cycles,67
bridgton_ess_compact_lp,bench_traffic_end_ns,51865.7
bridgton_ess_compact_lp,bench_traffic_start_ns,46828.6
bridgton_ess_compact_lp,bench_window_rate_pct,100
bridgton_ess_compact_lp,cell_area_um2,4118.16
bridgton_ess_compact_lp,core_area_um2,13882
bridgton_ess_compact_lp,die_area_um2,14949
bridgton_ess_compact_lp,excepted_endpoints,2592
bridgton_ess_compact_lp,exceptions,10
bridgton_ess_compact_lp,hold_slack_ns,0.0061
bridgton_ess_compact_lp,max_delays_ns,0.984
bridgton_ess_compact_lp,period_ns,0.984
bridgton_ess_compact_lp,power_mw,46.576
bridgton_ess_compact_lp,setup_slack_ns,0.012445
bridgton_ess_compact_lp,synth_cells,25213
bridgton_ess_compact_lp,timed_endpoints,21230
bridgton_ess_compact_lp,wire_length_um,178408
bridgton_ess_compact_lp-eco3,bench_block_latency_cycles,67
bridgton_ess_compact_lp-eco3,bench_traffic_end_ns,51865.7
bridgton_ess_compact_lp-eco3,bench_traffic_start_ns,46828.6
bridgton_ess_compact_lp-eco3,bench_window_rate_pct,100
bridgton_ess_compact_lp-eco3,cell_area_um2,4118.25
bridgton_ess_compact_lp-eco3,core_area_um2,13882
bridgton_ess_compact_lp-eco3,die_area_um2,14949
bridgton_ess_compact_lp-eco3,excepted_endpoints,2592
bridgton_ess_compact_lp-eco3,exceptions,10
bridgton_ess_compact_lp-eco3,hold_slack_ns,0.006102
bridgton_ess_compact_lp-eco3,max_delays_ns,0.984
bridgton_ess_compact_lp-eco3,period_ns,0.984
bridgton_ess_compact_lp-eco3,power_mw,46.576
bridgton_ess_compact_lp-eco3,setup_slack_ns,0.01243
bridgton_ess_compact_lp-eco3,synth_cells,25060
bridgton_ess_compact_lp-eco3,timed_endpoints,21230
bridgton_ess_compact_lp-eco3,wire_length_um,178403
