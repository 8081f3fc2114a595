name,figure,value
qrl_slice,bench_bank_lag_ticks,3
qrl_slice,bench_idle_latency_cycles,13
qrl_slice,bench_in_per_kcycle,1000
qrl_slice,bench_merge_cycles_between_answers,45
qrl_slice,bench_merge_cycles_between_answers_to_slice0,45
qrl_slice,bench_merge_other_slices_after_answers,24
qrl_slice,bench_merge_other_slices_during_answers,0
qrl_slice,bench_out_per_kcycle,1000
qrl_slice,bench_over_rate_conforming_late,0
qrl_slice,bench_over_rate_conforming_latency_max,14
qrl_slice,bench_over_rate_conforming_shared_slice_latency_max,20
qrl_slice,bench_over_rate_in_per_kcycle,1000
qrl_slice,bench_over_rate_in_ready_low_cycles,0
qrl_slice,bench_over_rate_offered_per_kcycle,1000
qrl_slice,bench_over_rate_outstanding_peak,650
qrl_slice,bench_overload_allowed_bytes_per_kcycle,343488
qrl_slice,bench_overload_delivered_bytes_per_kcycle,22520
qrl_slice,bench_overload_prescaler,16
qrl_slice,bench_overload_qp_share_of_allowance_max_percent,57
qrl_slice,bench_overload_qp_share_of_allowance_min_percent,5
qrl_slice,bench_overload_wheel_releases_per_tick,4.4
qrl_slice,bench_pair_conforming_late,0
qrl_slice,bench_pair_conforming_latency_max,14
qrl_slice,bench_pair_conforming_shared_slice_latency_max,0
qrl_slice,bench_pair_in_per_kcycle,750
qrl_slice,bench_pair_in_ready_low_cycles,0
qrl_slice,bench_pair_offered_per_kcycle,750
qrl_slice,bench_pool_full_other_slices_wait_cycles,2122
qrl_slice,bench_prescaler64_overload_allowed_bytes_per_kcycle,104646
qrl_slice,bench_prescaler64_overload_delivered_bytes_per_kcycle,22818
qrl_slice,bench_prescaler64_overload_prescaler,64
qrl_slice,bench_prescaler64_overload_qp_share_of_allowance_max_percent,40
qrl_slice,bench_prescaler64_overload_qp_share_of_allowance_min_percent,18
qrl_slice,bench_prescaler64_overload_wheel_releases_per_tick,18.5
qrl_slice,bench_prescaler64_wheel_lag_ticks,16
qrl_slice,bench_profile_write_credit_bytes,2424
qrl_slice,bench_profile_write_span_ticks_max,307
qrl_slice,bench_profile_write_span_ticks_min,298
qrl_slice,bench_profile_write_whole_span_qps,6
qrl_slice,bench_single_qp_in_per_kcycle,1000
qrl_slice,bench_single_qp_out_per_kcycle,1000
qrl_slice,bench_sweep_priority_ticks,257
qrl_slice,bench_tenant_freeze_credit_ticks,2063
qrl_slice,bench_tenant_freeze_ticks,2063
qrl_slice,bench_wheel_in_per_kcycle,666.7
qrl_slice,bench_wheel_lag_ticks,68
qrl_slice,bench_wheel_offered_per_kcycle,667
qrl_slice,bench_wheel_one_slice_in_per_kcycle,212.9
qrl_slice,bench_wheel_one_slice_mean_lag_ticks,6.3
qrl_slice,bench_wheel_one_slice_offered_per_kcycle,667
qrl_slice,bench_wheel_one_slice_out_per_kcycle,214.5
qrl_slice,bench_wheel_one_slice_quick_descriptors,0
qrl_slice,bench_wheel_one_slice_slice0_released_per_tick,13.6
qrl_slice,bench_wheel_one_slice_slice1_released_per_tick,0
qrl_slice,bench_wheel_one_slice_slice2_released_per_tick,0
qrl_slice,bench_wheel_one_slice_slice3_released_per_tick,0
qrl_slice,bench_wheel_out_per_kcycle,666.6
qrl_slice,bench_wheel_quick_descriptors,0
qrl_slice,bench_wheel_slice0_released_per_tick,10.7
qrl_slice,bench_wheel_slice1_released_per_tick,10.7
qrl_slice,bench_wheel_slice2_released_per_tick,10.7
qrl_slice,bench_wheel_slice3_released_per_tick,10.7
qrl_slice,bench_wheel_worst_lag_ticks,0
qrl_slice,cell_area_um2,4881.85
qrl_slice,core_area_um2,16802.7
qrl_slice,die_area_um2,17378.3
qrl_slice,excepted_endpoints,0
qrl_slice,exceptions,2
qrl_slice,hold_slack_ns,0.001501
qrl_slice,period_ns,1.1198
qrl_slice,power_mw,45.4769
qrl_slice,setup_slack_ns,0.014992
qrl_slice,synth_cells,30354
qrl_slice,timed_endpoints,21668
qrl_slice,wire_length_um,301020
qrl_top,bench_bank_lag_ticks,3
qrl_top,bench_idle_latency_cycles,13
qrl_top,bench_in_per_kcycle,1000
qrl_top,bench_merge_cycles_between_answers,45
qrl_top,bench_merge_cycles_between_answers_to_slice0,45
qrl_top,bench_merge_other_slices_after_answers,24
qrl_top,bench_merge_other_slices_during_answers,0
qrl_top,bench_out_per_kcycle,1000
qrl_top,bench_over_rate_conforming_late,0
qrl_top,bench_over_rate_conforming_latency_max,14
qrl_top,bench_over_rate_conforming_shared_slice_latency_max,20
qrl_top,bench_over_rate_in_per_kcycle,1000
qrl_top,bench_over_rate_in_ready_low_cycles,0
qrl_top,bench_over_rate_offered_per_kcycle,1000
qrl_top,bench_over_rate_outstanding_peak,650
qrl_top,bench_overload_allowed_bytes_per_kcycle,343488
qrl_top,bench_overload_delivered_bytes_per_kcycle,22520
qrl_top,bench_overload_prescaler,16
qrl_top,bench_overload_qp_share_of_allowance_max_percent,57
qrl_top,bench_overload_qp_share_of_allowance_min_percent,5
qrl_top,bench_overload_wheel_releases_per_tick,4.4
qrl_top,bench_pair_conforming_late,0
qrl_top,bench_pair_conforming_latency_max,14
qrl_top,bench_pair_conforming_shared_slice_latency_max,0
qrl_top,bench_pair_in_per_kcycle,750
qrl_top,bench_pair_in_ready_low_cycles,0
qrl_top,bench_pair_offered_per_kcycle,750
qrl_top,bench_pool_full_other_slices_wait_cycles,2122
qrl_top,bench_prescaler64_overload_allowed_bytes_per_kcycle,104646
qrl_top,bench_prescaler64_overload_delivered_bytes_per_kcycle,22818
qrl_top,bench_prescaler64_overload_prescaler,64
qrl_top,bench_prescaler64_overload_qp_share_of_allowance_max_percent,40
qrl_top,bench_prescaler64_overload_qp_share_of_allowance_min_percent,18
qrl_top,bench_prescaler64_overload_wheel_releases_per_tick,18.5
qrl_top,bench_prescaler64_wheel_lag_ticks,16
qrl_top,bench_profile_write_credit_bytes,2424
qrl_top,bench_profile_write_span_ticks_max,307
qrl_top,bench_profile_write_span_ticks_min,298
qrl_top,bench_profile_write_whole_span_qps,6
qrl_top,bench_single_qp_in_per_kcycle,1000
qrl_top,bench_single_qp_out_per_kcycle,1000
qrl_top,bench_sweep_priority_ticks,257
qrl_top,bench_tenant_freeze_credit_ticks,2063
qrl_top,bench_tenant_freeze_ticks,2063
qrl_top,bench_wheel_in_per_kcycle,666.7
qrl_top,bench_wheel_lag_ticks,68
qrl_top,bench_wheel_offered_per_kcycle,667
qrl_top,bench_wheel_one_slice_in_per_kcycle,212.9
qrl_top,bench_wheel_one_slice_mean_lag_ticks,6.3
qrl_top,bench_wheel_one_slice_offered_per_kcycle,667
qrl_top,bench_wheel_one_slice_out_per_kcycle,214.5
qrl_top,bench_wheel_one_slice_quick_descriptors,0
qrl_top,bench_wheel_one_slice_slice0_released_per_tick,13.6
qrl_top,bench_wheel_one_slice_slice1_released_per_tick,0
qrl_top,bench_wheel_one_slice_slice2_released_per_tick,0
qrl_top,bench_wheel_one_slice_slice3_released_per_tick,0
qrl_top,bench_wheel_out_per_kcycle,666.6
qrl_top,bench_wheel_quick_descriptors,0
qrl_top,bench_wheel_slice0_released_per_tick,10.7
qrl_top,bench_wheel_slice1_released_per_tick,10.7
qrl_top,bench_wheel_slice2_released_per_tick,10.7
qrl_top,bench_wheel_slice3_released_per_tick,10.7
qrl_top,bench_wheel_worst_lag_ticks,0
qrl_top,cell_area_um2,4077.63
qrl_top,core_area_um2,83975
qrl_top,die_area_um2,85266.8
qrl_top,excepted_endpoints,0
qrl_top,exceptions,2
qrl_top,hold_slack_ns,0.004164
qrl_top,period_ns,1.1198
qrl_top,power_mw,186.652
qrl_top,setup_slack_ns,0.003709
qrl_top,synth_cells,16745
qrl_top,timed_endpoints,18422
qrl_top,wire_length_um,465526
