name,figure,value
ssm,bench_cycles,7111
ssm,bench_frame_clear_cycles,8
ssm,bench_latency_cycles,12
ssm,bench_workload_end_ns,53078
ssm,bench_workload_start_ns,29078
ssm,cell_area_um2,872637
ssm,core_area_um2,2.30134e+06
ssm,die_area_um2,2.36889e+06
ssm,excepted_endpoints,0
ssm,exceptions,1
ssm,hold_slack_ns,0.036182
ssm,period_ns,7.5
ssm,power_mw,112.844
ssm,setup_slack_ns,0.639957
ssm,synth_cells,38500
ssm,timed_endpoints,26918
ssm,wire_length_um,2.95978e+06
ssm_revb,bench_cycles,7111
ssm_revb,bench_frame_clear_cycles,8
ssm_revb,bench_latency_cycles,12
ssm_revb,bench_workload_end_ns,53078
ssm_revb,bench_workload_start_ns,29078
ssm_revb,cell_area_um2,876542
ssm_revb,core_area_um2,2.30134e+06
ssm_revb,die_area_um2,2.36889e+06
ssm_revb,excepted_endpoints,0
ssm_revb,exceptions,1
ssm_revb,hold_slack_ns,0.020399
ssm_revb,period_ns,7.5
ssm_revb,power_mw,112.918
ssm_revb,revb_changed_pct,0.912979
ssm_revb,setup_slack_ns,0.743118
ssm_revb,synth_cells,38500
ssm_revb,timed_endpoints,26918
ssm_revb,wire_length_um,2.9656e+06
ssm_revc,bench_cycles,7111
ssm_revc,bench_frame_clear_cycles,8
ssm_revc,bench_latency_cycles,12
ssm_revc,bench_workload_end_ns,53078
ssm_revc,bench_workload_start_ns,29078
ssm_revc,cell_area_um2,878393
ssm_revc,core_area_um2,2.30134e+06
ssm_revc,die_area_um2,2.36889e+06
ssm_revc,excepted_endpoints,0
ssm_revc,exceptions,1
ssm_revc,hold_slack_ns,0.020382
ssm_revc,period_ns,7.5
ssm_revc,power_mw,113.014
ssm_revc,revb_cells_moved_or_removed,0
ssm_revc,revc_changed_pct,0.147453
ssm_revc,setup_slack_ns,0.742991
ssm_revc,synth_cells,38583
ssm_revc,timed_endpoints,26990
ssm_revc,wire_length_um,2.98171e+06
ssm_revd,bench_cycles,7111
ssm_revd,bench_frame_clear_cycles,8
ssm_revd,bench_latency_cycles,12
ssm_revd,bench_workload_end_ns,53078
ssm_revd,bench_workload_start_ns,29078
ssm_revd,cell_area_um2,897553
ssm_revd,core_area_um2,2.30134e+06
ssm_revd,die_area_um2,2.36889e+06
ssm_revd,excepted_endpoints,0
ssm_revd,exceptions,1
ssm_revd,hold_slack_ns,0.02045
ssm_revd,period_ns,7.5
ssm_revd,power_mw,113.035
ssm_revd,revc_cells_moved_resized_or_removed,0
ssm_revd,revd_cells_added,1584
ssm_revd,setup_slack_ns,0.741819
ssm_revd,synth_cells,38583
ssm_revd,timed_endpoints,26990
ssm_revd,wire_length_um,3.00056e+06
