name,figure,value
ilb,bench_cycles,120512
ilb,bench_dec_read_cycles,144
ilb,bench_det_pass_cycles,9216
ilb,bench_det_stall_cycles,0
ilb,bench_queue_peak_ext,1
ilb,bench_queue_peak_llr,1
ilb,bench_steady_end_ns,113392
ilb,bench_steady_start_ns,67
ilb,cell_area_um2,9008.33
ilb,core_area_um2,95820.1
ilb,die_area_um2,97163.2
ilb,excepted_endpoints,31038
ilb,exceptions,17
ilb,hold_slack_ns,0.00486
ilb,max_delays_ns,15.9433
ilb,period_ns,0.9433
ilb,power_mw,115.737
ilb,setup_slack_ns,0.108366
ilb,synth_cells,39238
ilb,timed_endpoints,78922
ilb,wire_length_um,904163
ilb_b,bench_cycles,120538
ilb_b,bench_dec_read_cycles,144
ilb_b,bench_det_pass_cycles,9216
ilb_b,bench_det_stall_cycles,0
ilb_b,bench_queue_peak_ext,1
ilb_b,bench_queue_peak_llr,1
ilb_b,bench_steady_end_ns,113419
ilb_b,bench_steady_start_ns,87
ilb_b,cell_area_um2,9008.33
ilb_b,core_area_um2,95820.1
ilb_b,die_area_um2,97163.2
ilb_b,eco_touched_pct,0
ilb_b,excepted_endpoints,31046
ilb_b,exceptions,17
ilb_b,hold_slack_ns,0.00486
ilb_b,max_delays_ns,15.9433
ilb_b,period_ns,0.9433
ilb_b,power_mw,115.763
ilb_b,setup_slack_ns,0.049959
ilb_b,synth_cells,39371
ilb_b,timed_endpoints,78925
ilb_b,wire_length_um,911241
ilb_b_fast,bench_cycles,120538
ilb_b_fast,bench_dec_read_cycles,144
ilb_b_fast,bench_det_pass_cycles,9216
ilb_b_fast,bench_det_stall_cycles,0
ilb_b_fast,bench_queue_peak_ext,1
ilb_b_fast,bench_queue_peak_llr,1
ilb_b_fast,bench_steady_end_ns,113419
ilb_b_fast,bench_steady_start_ns,87
ilb_b_fast,cell_area_um2,9008.33
ilb_b_fast,core_area_um2,95820.1
ilb_b_fast,die_area_um2,97163.2
ilb_b_fast,eco_touched_pct,0.121579
ilb_b_fast,excepted_endpoints,31046
ilb_b_fast,exceptions,17
ilb_b_fast,hold_slack_ns,0.00486
ilb_b_fast,max_delays_ns,15.8
ilb_b_fast,period_ns,0.8
ilb_b_fast,power_mw,126.497
ilb_b_fast,setup_slack_ns,0.004714
ilb_b_fast,synth_cells,39371
ilb_b_fast,timed_endpoints,78925
ilb_b_fast,wire_length_um,911305
ilb_b_raised,bench_cycles,120538
ilb_b_raised,bench_dec_read_cycles,144
ilb_b_raised,bench_det_pass_cycles,9216
ilb_b_raised,bench_det_stall_cycles,0
ilb_b_raised,bench_queue_peak_ext,1
ilb_b_raised,bench_queue_peak_llr,1
ilb_b_raised,bench_steady_end_ns,113419
ilb_b_raised,bench_steady_start_ns,87
ilb_b_raised,cell_area_um2,9008.33
ilb_b_raised,core_area_um2,95820.1
ilb_b_raised,die_area_um2,97163.2
ilb_b_raised,eco_touched_pct,0
ilb_b_raised,excepted_endpoints,31046
ilb_b_raised,exceptions,17
ilb_b_raised,hold_slack_ns,0.00486
ilb_b_raised,max_delays_ns,15.909
ilb_b_raised,period_ns,0.909
ilb_b_raised,power_mw,117.996
ilb_b_raised,setup_slack_ns,0.015659
ilb_b_raised,synth_cells,39371
ilb_b_raised,timed_endpoints,78925
ilb_b_raised,wire_length_um,911241
ilb_fast,bench_cycles,120512
ilb_fast,bench_dec_read_cycles,144
ilb_fast,bench_det_pass_cycles,9216
ilb_fast,bench_det_stall_cycles,0
ilb_fast,bench_queue_peak_ext,1
ilb_fast,bench_queue_peak_llr,1
ilb_fast,bench_steady_end_ns,113392
ilb_fast,bench_steady_start_ns,67
ilb_fast,cell_area_um2,8895.71
ilb_fast,core_area_um2,95820.1
ilb_fast,die_area_um2,97163.2
ilb_fast,eco_touched_pct,0.0182756
ilb_fast,excepted_endpoints,30996
ilb_fast,exceptions,17
ilb_fast,hold_slack_ns,0.005926
ilb_fast,max_delays_ns,15.8
ilb_fast,period_ns,0.8
ilb_fast,power_mw,126.609
ilb_fast,setup_slack_ns,0.004784
ilb_fast,synth_cells,39238
ilb_fast,timed_endpoints,79152
ilb_fast,wire_length_um,908098
ilb_raised,bench_cycles,120512
ilb_raised,bench_dec_read_cycles,144
ilb_raised,bench_det_pass_cycles,9216
ilb_raised,bench_det_stall_cycles,0
ilb_raised,bench_queue_peak_ext,1
ilb_raised,bench_queue_peak_llr,1
ilb_raised,bench_steady_end_ns,113392
ilb_raised,bench_steady_start_ns,67
ilb_raised,cell_area_um2,8895.71
ilb_raised,core_area_um2,95820.1
ilb_raised,die_area_um2,97163.2
ilb_raised,excepted_endpoints,30996
ilb_raised,exceptions,17
ilb_raised,hold_slack_ns,0.005926
ilb_raised,max_delays_ns,15.909
ilb_raised,period_ns,0.909
ilb_raised,power_mw,118.224
ilb_raised,setup_slack_ns,0.051538
ilb_raised,synth_cells,39238
ilb_raised,timed_endpoints,79152
ilb_raised,wire_length_um,908095
