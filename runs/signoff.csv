name,figure,value
qrl_slice,bench_bank_lag_ticks,2
qrl_slice,bench_idle_latency_cycles,13
qrl_slice,bench_in_per_kcycle,1000
qrl_slice,bench_out_per_kcycle,1000
qrl_slice,bench_recovery_in_per_kcycle,666
qrl_slice,bench_recovery_out_per_kcycle,430
qrl_slice,bench_single_qp_in_per_kcycle,1000
qrl_slice,bench_single_qp_out_per_kcycle,1000
qrl_slice,bench_wheel_lag_ticks,67
qrl_slice,cell_area_um2,5139.13
qrl_slice,core_area_um2,16808.5
qrl_slice,die_area_um2,17384.2
qrl_slice,excepted_endpoints,0
qrl_slice,exceptions,2
qrl_slice,hold_slack_ns,0.005356
qrl_slice,period_ns,1.1198
qrl_slice,power_mw,39.0675
qrl_slice,setup_slack_ns,0.003296
qrl_slice,synth_cells,29816
qrl_slice,timed_endpoints,21956
qrl_slice,wire_length_um,297711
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
