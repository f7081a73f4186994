name,figure,value
elmira_dsm,bench_full_load_end_ns,2518
elmira_dsm,bench_full_load_start_ns,634.2
elmira_dsm,bench_gated_end_ns,4026.1
elmira_dsm,bench_gated_start_ns,3084.2
elmira_dsm,bench_latency_cycles,246
elmira_dsm,bench_throughput_samples_per_cycle,16
elmira_dsm,cell_area_um2,15773.3
elmira_dsm,core_area_um2,43898.6
elmira_dsm,die_area_um2,45727.5
elmira_dsm,excepted_endpoints,292
elmira_dsm,exceptions,14
elmira_dsm,hold_slack_ns,0.00104
elmira_dsm,max_delays_ns,0.9
elmira_dsm,period_ns,0.941176
elmira_dsm,power_mw,136.8
elmira_dsm,setup_slack_ns,0.030431
elmira_dsm,synth_cells,112100
elmira_dsm,timed_endpoints,64816
elmira_dsm,wire_length_um,702638
elmira_dsm-1_1,bench_full_load_end_ns,2518
elmira_dsm-1_1,bench_full_load_start_ns,634.2
elmira_dsm-1_1,bench_gated_end_ns,4026.1
elmira_dsm-1_1,bench_gated_start_ns,3084.2
elmira_dsm-1_1,bench_latency_cycles,246
elmira_dsm-1_1,bench_throughput_samples_per_cycle,16
elmira_dsm-1_1,cell_area_um2,15773.5
elmira_dsm-1_1,core_area_um2,43898.6
elmira_dsm-1_1,die_area_um2,45727.5
elmira_dsm-1_1,excepted_endpoints,292
elmira_dsm-1_1,exceptions,14
elmira_dsm-1_1,hold_slack_ns,0.001041
elmira_dsm-1_1,max_delays_ns,0.9
elmira_dsm-1_1,period_ns,0.941176
elmira_dsm-1_1,power_mw,136.801
elmira_dsm-1_1,setup_slack_ns,0.030495
elmira_dsm-1_1,synth_cells,112114
elmira_dsm-1_1,timed_endpoints,64816
elmira_dsm-1_1,wire_length_um,702682
elmira_dsm-1_2,bench_full_load_end_ns,2518
elmira_dsm-1_2,bench_full_load_start_ns,634.2
elmira_dsm-1_2,bench_gated_end_ns,4026.1
elmira_dsm-1_2,bench_gated_start_ns,3084.2
elmira_dsm-1_2,bench_latency_cycles,246
elmira_dsm-1_2,bench_throughput_samples_per_cycle,16
elmira_dsm-1_2,cell_area_um2,15773.5
elmira_dsm-1_2,core_area_um2,43898.6
elmira_dsm-1_2,die_area_um2,45727.5
elmira_dsm-1_2,excepted_endpoints,280
elmira_dsm-1_2,exceptions,14
elmira_dsm-1_2,hold_slack_ns,0.001041
elmira_dsm-1_2,max_delays_ns,0.9
elmira_dsm-1_2,period_ns,0.941176
elmira_dsm-1_2,power_mw,136.801
elmira_dsm-1_2,setup_slack_ns,0.030495
elmira_dsm-1_2,synth_cells,112114
elmira_dsm-1_2,timed_endpoints,64810
elmira_dsm-1_2,wire_length_um,702683
