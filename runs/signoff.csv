name,figure,value
srs_stop,bench_burst_per_kcycle,2000
srs_stop,bench_decision_latency_cycles,7
srs_stop,bench_forward_heavy_per_kcycle,1997
srs_stop,bench_longest_inject_wait_cycles,31
srs_stop,bench_sequential_per_kcycle,2000
srs_stop,bench_snoops_per_kcycle,1995
srs_stop,cell_area_um2,10338.5
srs_stop,core_area_um2,54330.9
srs_stop,die_area_um2,56421.1
srs_stop,excepted_endpoints,460
srs_stop,exceptions,14
srs_stop,hold_slack_ns,0.009874
srs_stop,max_delays_ns,5.847
srs_stop,period_ns,0.847
srs_stop,power_mw,205.652
srs_stop,setup_slack_ns,0.020945
srs_stop,synth_cells,52637
srs_stop,timed_endpoints,50312
srs_stop,wire_length_um,903093
srs_stop_1250,bench_after_single_pick_per_kcycle,2000
srs_stop_1250,bench_decision_latency_cycles,7
srs_stop_1250,bench_single_pick_per_kcycle,992
srs_stop_1250,bench_snoops_per_kcycle,1995
srs_stop_1250,cell_area_um2,10416.6
srs_stop_1250,core_area_um2,54330.9
srs_stop_1250,die_area_um2,56421.1
srs_stop_1250,excepted_endpoints,752
srs_stop_1250,exceptions,14
srs_stop_1250,hold_slack_ns,0.00974
srs_stop_1250,max_delays_ns,5.8
srs_stop_1250,period_ns,0.8
srs_stop_1250,power_mw,218.802
srs_stop_1250,setup_slack_ns,0.00422
srs_stop_1250,synth_cells,54959
srs_stop_1250,timed_endpoints,50554
srs_stop_1250,wire_length_um,937426
srs_stop_b,bench_after_cfg_reset_per_kcycle,1996
srs_stop_b,bench_after_single_pick_per_kcycle,1994
srs_stop_b,bench_decision_latency_cycles,7
srs_stop_b,bench_single_pick_per_kcycle,993
srs_stop_b,bench_snoops_per_kcycle,1995
srs_stop_b,cell_area_um2,10338.5
srs_stop_b,core_area_um2,54330.9
srs_stop_b,die_area_um2,56421.1
srs_stop_b,excepted_endpoints,464
srs_stop_b,exceptions,14
srs_stop_b,hold_slack_ns,0.009874
srs_stop_b,max_delays_ns,5.847
srs_stop_b,period_ns,0.847
srs_stop_b,power_mw,205.693
srs_stop_b,setup_slack_ns,0.021017
srs_stop_b,synth_cells,52722
srs_stop_b,timed_endpoints,50324
srs_stop_b,wire_length_um,903447
