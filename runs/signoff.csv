name,figure,value
hgs_slice,bench_cycles,4606
hgs_slice,bench_group_runs,1
hgs_slice,bench_group_runs_diagonal,8
hgs_slice,bench_group_runs_random,2.977
hgs_slice,bench_records_per_kcycle,8000
hgs_slice,bench_records_per_kcycle_min_credits,8000
hgs_slice,bench_restore_latency_cycles,12
hgs_slice,bench_restore_latency_lone_cycles,8
hgs_slice,bench_windows_closed,178
hgs_slice,cell_area_um2,15240.2
hgs_slice,core_area_um2,34831
hgs_slice,die_area_um2,34941.6
hgs_slice,excepted_endpoints,0
hgs_slice,exceptions,1
hgs_slice,hold_slack_ns,0.00431
hgs_slice,period_ns,0.709
hgs_slice,power_mw,297.276
hgs_slice,setup_slack_ns,0.030859
hgs_slice,synth_cells,72790
hgs_slice,timed_endpoints,97254
hgs_slice,wire_length_um,907292
hgs_top,bench_cycles,4626
hgs_top,bench_records_per_kcycle,32000
hgs_top,bench_records_per_kcycle_min_credits,32000
hgs_top,cell_area_um2,17833.4
hgs_top,core_area_um2,278611
hgs_top,die_area_um2,279521
hgs_top,excepted_endpoints,2064
hgs_top,exceptions,24
hgs_top,hold_slack_ns,0.005788
hgs_top,max_delays_ns,0.709
hgs_top,period_ns,0.709
hgs_top,power_mw,1345.05
hgs_top,setup_slack_ns,0.032446
hgs_top,synth_cells,58185
hgs_top,timed_endpoints,136180
hgs_top,wire_length_um,4.69233e+06
