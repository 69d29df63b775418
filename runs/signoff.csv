name,figure,value
ilb,bench_cycles,120512
ilb,bench_dec_read_cycles,144
ilb,bench_det_pass_cycles,9216
ilb,bench_det_stall_cycles,0
ilb,bench_queue_peak_ext,1
ilb,bench_queue_peak_llr,1
ilb,bench_steady_end_ns,113392
ilb,bench_steady_start_ns,67
ilb,cell_area_um2,8829.41
ilb,core_area_um2,95820.1
ilb,die_area_um2,97163.2
ilb,excepted_endpoints,30936
ilb,exceptions,17
ilb,hold_slack_ns,0.007305
ilb,max_delays_ns,15.9433
ilb,period_ns,0.9433
ilb,power_mw,113.904
ilb,setup_slack_ns,0.108633
ilb,synth_cells,39238
ilb,timed_endpoints,78288
ilb,wire_length_um,902142
ilb_raised,bench_cycles,120512
ilb_raised,bench_dec_read_cycles,144
ilb_raised,bench_det_pass_cycles,9216
ilb_raised,bench_det_stall_cycles,0
ilb_raised,bench_queue_peak_ext,1
ilb_raised,bench_queue_peak_llr,1
ilb_raised,bench_steady_end_ns,113392
ilb_raised,bench_steady_start_ns,67
ilb_raised,cell_area_um2,8829.41
ilb_raised,core_area_um2,95820.1
ilb_raised,die_area_um2,97163.2
ilb_raised,excepted_endpoints,30936
ilb_raised,exceptions,17
ilb_raised,hold_slack_ns,0.007305
ilb_raised,max_delays_ns,15.909
ilb_raised,period_ns,0.909
ilb_raised,power_mw,116.083
ilb_raised,setup_slack_ns,0.079736
ilb_raised,synth_cells,39238
ilb_raised,timed_endpoints,78288
ilb_raised,wire_length_um,902142
