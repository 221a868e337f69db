name,figure,value
aou,bench_bank_blocked_cycles,700
aou,bench_cycles,6780
aou,bench_drops,837
aou,bench_false_conflict_pct,2.58
aou,bench_latency_cycles,10
aou,bench_latency_samples,1512
aou,bench_mbist_cycles,3362
aou,bench_ops_per_kcycle,928
aou,bench_outstanding_mean,497.88
aou,bench_wake_latency_cycles,10
aou,bench_wake_latency_samples,1489
aou,bench_woken_wait_max_cycles,998
aou,cell_area_um2,2700.14
aou,core_area_um2,50832.9
aou,die_area_um2,51088.3
aou,excepted_endpoints,512
aou,exceptions,47
aou,hold_slack_ns,0.009167
aou,max_delays_ns,0.909
aou,period_ns,0.909
aou,power_mw,105.859
aou,setup_slack_ns,0.036854
aou,synth_cells,18344
aou,timed_endpoints,26385
aou,wire_length_um,167086
aou_1v2,bench_bank_blocked_cycles,700
aou_1v2,bench_cycles,6780
aou_1v2,bench_drops,837
aou_1v2,bench_false_conflict_pct,3.13
aou_1v2,bench_latency_cycles,10
aou_1v2,bench_latency_samples,1396
aou_1v2,bench_mbist_cycles,3373
aou_1v2,bench_ops_per_kcycle,929.6
aou_1v2,bench_outstanding_mean,497.04
aou_1v2,bench_wake_latency_cycles,10
aou_1v2,bench_wake_latency_samples,1489
aou_1v2,bench_woken_wait_max_cycles,922
aou_1v2,cell_area_um2,2675.88
aou_1v2,core_area_um2,50832.9
aou_1v2,die_area_um2,51088.3
aou_1v2,excepted_endpoints,464
aou_1v2,exceptions,47
aou_1v2,hold_slack_ns,0.005474
aou_1v2,max_delays_ns,0.909
aou_1v2,period_ns,0.909
aou_1v2,power_mw,106.207
aou_1v2,setup_slack_ns,0.017406
aou_1v2,synth_cells,18116
aou_1v2,timed_endpoints,26425
aou_1v2,wire_length_um,174465
aou_1v3,bench_bank_blocked_cycles,700
aou_1v3,bench_cycles,6780
aou_1v3,bench_drops,837
aou_1v3,bench_false_conflict_pct,3.13
aou_1v3,bench_latency_cycles,10
aou_1v3,bench_latency_samples,1396
aou_1v3,bench_mbist_cycles,3373
aou_1v3,bench_ops_per_kcycle,929.6
aou_1v3,bench_outstanding_mean,497.04
aou_1v3,bench_wake_latency_cycles,10
aou_1v3,bench_wake_latency_samples,1489
aou_1v3,bench_woken_wait_max_cycles,922
aou_1v3,cell_area_um2,2724.8
aou_1v3,core_area_um2,50832.9
aou_1v3,die_area_um2,51088.3
aou_1v3,excepted_endpoints,464
aou_1v3,exceptions,47
aou_1v3,hold_slack_ns,0.000298
aou_1v3,max_delays_ns,0.909
aou_1v3,period_ns,0.909
aou_1v3,power_mw,106.407
aou_1v3,setup_slack_ns,0.017454
aou_1v3,synth_cells,18116
aou_1v3,timed_endpoints,26533
aou_1v3,wire_length_um,176264
aou_eco,bench_bank_blocked_cycles,700
aou_eco,bench_cycles,6780
aou_eco,bench_drops,837
aou_eco,bench_false_conflict_pct,3.13
aou_eco,bench_latency_cycles,10
aou_eco,bench_latency_samples,1396
aou_eco,bench_mbist_cycles,3373
aou_eco,bench_ops_per_kcycle,929.6
aou_eco,bench_outstanding_mean,497.04
aou_eco,bench_wake_latency_cycles,10
aou_eco,bench_wake_latency_samples,1489
aou_eco,bench_woken_wait_max_cycles,922
aou_eco,cell_area_um2,2675.88
aou_eco,core_area_um2,50918
aou_eco,die_area_um2,51088.3
aou_eco,excepted_endpoints,464
aou_eco,exceptions,47
aou_eco,hold_slack_ns,0.006259
aou_eco,max_delays_ns,0.909
aou_eco,period_ns,0.909
aou_eco,power_mw,106.207
aou_eco,setup_slack_ns,0.017327
aou_eco,synth_cells,18116
aou_eco,timed_endpoints,26425
aou_eco,wire_length_um,174467
aou_slice,bench_bank_blocked_cycles,700
aou_slice,bench_cycles,6780
aou_slice,bench_drops,837
aou_slice,bench_false_conflict_pct,2.58
aou_slice,bench_latency_cycles,10
aou_slice,bench_latency_samples,1512
aou_slice,bench_mbist_cycles,3362
aou_slice,bench_ops_per_kcycle,928
aou_slice,bench_outstanding_mean,497.88
aou_slice,bench_wake_latency_cycles,10
aou_slice,bench_wake_latency_samples,1489
aou_slice,bench_woken_wait_max_cycles,998
aou_slice,cell_area_um2,3340.53
aou_slice,core_area_um2,8434.47
aou_slice,die_area_um2,8622.03
aou_slice,excepted_endpoints,0
aou_slice,exceptions,15
aou_slice,hold_slack_ns,0.002589
aou_slice,period_ns,0.909
aou_slice,power_mw,19.7851
aou_slice,setup_slack_ns,0.004342
aou_slice,synth_cells,20194
aou_slice,timed_endpoints,34228
aou_slice,wire_length_um,132670
aou_slice_1v3,bench_bank_blocked_cycles,699
aou_slice_1v3,bench_cycles,6791
aou_slice_1v3,bench_drops,837
aou_slice_1v3,bench_false_conflict_pct,3.44
aou_slice_1v3,bench_latency_cycles,10
aou_slice_1v3,bench_latency_samples,1346
aou_slice_1v3,bench_mbist_cycles,3373
aou_slice_1v3,bench_ops_per_kcycle,942
aou_slice_1v3,bench_outstanding_mean,502.31
aou_slice_1v3,bench_wake_latency_cycles,10
aou_slice_1v3,bench_wake_latency_samples,1552
aou_slice_1v3,cell_area_um2,3361.35
aou_slice_1v3,core_area_um2,8434.47
aou_slice_1v3,die_area_um2,8622.03
aou_slice_1v3,excepted_endpoints,0
aou_slice_1v3,exceptions,15
aou_slice_1v3,hold_slack_ns,0.00212
aou_slice_1v3,period_ns,0.909
aou_slice_1v3,power_mw,19.8776
aou_slice_1v3,setup_slack_ns,0.003855
aou_slice_1v3,synth_cells,20194
aou_slice_1v3,timed_endpoints,34276
aou_slice_1v3,wire_length_um,133013
aou_slice_trial,bench_bank_blocked_cycles,699
aou_slice_trial,bench_cycles,6791
aou_slice_trial,bench_drops,837
aou_slice_trial,bench_false_conflict_pct,3.44
aou_slice_trial,bench_latency_cycles,10
aou_slice_trial,bench_latency_samples,1346
aou_slice_trial,bench_mbist_cycles,3373
aou_slice_trial,bench_ops_per_kcycle,942
aou_slice_trial,bench_outstanding_mean,502.31
aou_slice_trial,bench_wake_latency_cycles,10
aou_slice_trial,bench_wake_latency_samples,1552
aou_slice_trial,cell_area_um2,3361.35
aou_slice_trial,core_area_um2,8434.47
aou_slice_trial,die_area_um2,8622.03
aou_slice_trial,excepted_endpoints,0
aou_slice_trial,exceptions,15
aou_slice_trial,hold_slack_ns,0.001928
aou_slice_trial,period_ns,0.909
aou_slice_trial,power_mw,19.8776
aou_slice_trial,setup_slack_ns,0.004404
aou_slice_trial,synth_cells,20194
aou_slice_trial,timed_endpoints,34276
aou_slice_trial,wire_length_um,133020
aou_trial,bench_bank_blocked_cycles,700
aou_trial,bench_cycles,6780
aou_trial,bench_drops,837
aou_trial,bench_false_conflict_pct,3.13
aou_trial,bench_latency_cycles,10
aou_trial,bench_latency_samples,1396
aou_trial,bench_mbist_cycles,3373
aou_trial,bench_ops_per_kcycle,929.6
aou_trial,bench_outstanding_mean,497.04
aou_trial,bench_wake_latency_cycles,10
aou_trial,bench_wake_latency_samples,1489
aou_trial,bench_woken_wait_max_cycles,922
aou_trial,cell_area_um2,2724.8
aou_trial,core_area_um2,50832.9
aou_trial,die_area_um2,51088.3
aou_trial,excepted_endpoints,464
aou_trial,exceptions,47
aou_trial,hold_slack_ns,0.000298
aou_trial,max_delays_ns,0.909
aou_trial,period_ns,0.909
aou_trial,power_mw,106.407
aou_trial,setup_slack_ns,0.017541
aou_trial,synth_cells,18116
aou_trial,timed_endpoints,26533
aou_trial,wire_length_um,176268
