name,figure,value
qrl_slice,bench_bank_lag_ticks,3
qrl_slice,bench_idle_latency_cycles,13
qrl_slice,bench_in_per_kcycle,1000
qrl_slice,bench_out_per_kcycle,1000
qrl_slice,bench_overload_allowed_bytes_per_kcycle,343488
qrl_slice,bench_overload_delivered_bytes_per_kcycle,22520
qrl_slice,bench_overload_prescaler,16
qrl_slice,bench_overload_qp_share_of_allowance_max_percent,57
qrl_slice,bench_overload_qp_share_of_allowance_min_percent,5
qrl_slice,bench_overload_wheel_releases_per_tick,4.4
qrl_slice,bench_prescaler64_overload_allowed_bytes_per_kcycle,104646
qrl_slice,bench_prescaler64_overload_delivered_bytes_per_kcycle,22818
qrl_slice,bench_prescaler64_overload_prescaler,64
qrl_slice,bench_prescaler64_overload_qp_share_of_allowance_max_percent,40
qrl_slice,bench_prescaler64_overload_qp_share_of_allowance_min_percent,18
qrl_slice,bench_prescaler64_overload_wheel_releases_per_tick,18.5
qrl_slice,bench_prescaler64_wheel_lag_ticks,16
qrl_slice,bench_single_qp_in_per_kcycle,1000
qrl_slice,bench_single_qp_out_per_kcycle,1000
qrl_slice,bench_wheel_in_per_kcycle,666.7
qrl_slice,bench_wheel_lag_ticks,68
qrl_slice,bench_wheel_offered_per_kcycle,667
qrl_slice,bench_wheel_one_slice_in_per_kcycle,146.3
qrl_slice,bench_wheel_one_slice_mean_lag_ticks,10.2
qrl_slice,bench_wheel_one_slice_offered_per_kcycle,667
qrl_slice,bench_wheel_one_slice_out_per_kcycle,151.8
qrl_slice,bench_wheel_one_slice_quick_descriptors,0
qrl_slice,bench_wheel_one_slice_slice0_released_per_tick,9.4
qrl_slice,bench_wheel_one_slice_slice1_released_per_tick,0
qrl_slice,bench_wheel_one_slice_slice2_released_per_tick,0
qrl_slice,bench_wheel_one_slice_slice3_released_per_tick,0
qrl_slice,bench_wheel_out_per_kcycle,666.7
qrl_slice,bench_wheel_quick_descriptors,0
qrl_slice,bench_wheel_slice0_released_per_tick,10.7
qrl_slice,bench_wheel_slice1_released_per_tick,10.7
qrl_slice,bench_wheel_slice2_released_per_tick,10.7
qrl_slice,bench_wheel_slice3_released_per_tick,10.7
qrl_slice,bench_wheel_worst_lag_ticks,0
qrl_slice,cell_area_um2,4789.24
qrl_slice,core_area_um2,16748.6
qrl_slice,die_area_um2,17323.4
qrl_slice,excepted_endpoints,0
qrl_slice,exceptions,2
qrl_slice,hold_slack_ns,-0.002751
qrl_slice,period_ns,1.1198
qrl_slice,power_mw,39.1206
qrl_slice,setup_slack_ns,0.029364
qrl_slice,synth_cells,30014
qrl_slice,timed_endpoints,21492
qrl_slice,wire_length_um,280321
qrl_top,bench_bank_lag_ticks,2
qrl_top,bench_idle_latency_cycles,13
qrl_top,bench_in_per_kcycle,1000
qrl_top,bench_out_per_kcycle,1000
qrl_top,bench_recovery_in_per_kcycle,666
qrl_top,bench_recovery_out_per_kcycle,430
qrl_top,bench_single_qp_in_per_kcycle,1000
qrl_top,bench_single_qp_out_per_kcycle,1000
qrl_top,bench_wheel_lag_ticks,67
qrl_top,cell_area_um2,3705.54
qrl_top,core_area_um2,83022.1
qrl_top,die_area_um2,84304.2
qrl_top,excepted_endpoints,0
qrl_top,exceptions,2
qrl_top,hold_slack_ns,-0.069233
qrl_top,period_ns,1.1198
qrl_top,power_mw,186.648
qrl_top,setup_slack_ns,-0.307432
qrl_top,synth_cells,16588
qrl_top,timed_endpoints,18100
qrl_top,wire_length_um,550583
