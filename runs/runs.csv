run,wq_depth,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_trial_1,2,place,112.8,0.0,20.2,0.098,,7519.4
place_trial_2,2,place,98.6,0.0,20.7,,,7465.2
place_trial_3,2,place,37.3,0.0,20.6,,,7472.5
place_trial_4,2,place,-2.1,-7.7,20.8,0.100,,7513.9
wq_depth_1,1,place,34.5,0.0,22.4,0.099,,6187.4
wq_depth_3,3,place,54.6,0.0,23.0,0.099,,8519.5
place_trial_5,2,place,48.5,0.0,13.8,0.100,,7512.2
place_wq3,3,place,63.4,0.0,21.0,0.099,,8482.2
cts_route_first,2,route,121.4,0.0,-3.5,157,,8452.2
cts_route_base_wq2,2,route,51.1,0.0,7.6,20,334,8285.3
cts_route_base,3,route,78.6,0.0,6.5,34,341,9874.2
clock_tuning_28,3,route,94.0,0.0,8.7,,,
clock_branch_centre,3,route,48.7,0.0,5.7,,,
clock_buffer_distance,3,cts,,,,,,
clock_max_skew,3,cts,,,,,,
signoff_frozen_first,3,signoff,,,,,,
port_buffers,3,route,71.2,0.0,10.5,,,
signoff_frozen,3,signoff,103.3,0.0,10.1,,0,9867.2
eco_raised_round1,3,eco,36.9,0.0,10.5,,,
signoff_raised_first,3,signoff,69.0,0.0,10.1,,0,9867.2
signoff_raised,3,signoff,69.0,0.0,10.1,,0,9867.2
flow_vs_signoff_eco_after,3,eco,69.1,0.0,10.1,,,
scan_reorder_cts,3,cts,,,,,,
clock_rules_trial,3,route,79.1,0.0,4.5,,,
power_grid_m8half,3,signoff,99.9,0.0,7.8,,0,
signoff_preview_b16cb25,3,signoff,,,,,,
signoff_closure,3,signoff,108.6,0.0,7.3,,0,8829.4
eco_raised_closure_round1,3,eco,79.1,0.0,7.3,,,
signoff_release,3,signoff,108.6,0.0,7.3,,0,8829.4
signoff_raised_closure,3,signoff,79.7,0.0,7.3,,0,8829.4
clock_one_flavour_a,3,route,47.0,0.0,7.6,,,
clock_balance_size_b,3,route,122.2,0.0,7.2,,,
clock_pad_early_c,3,route,,,,,,
clock_gate_copies_d,3,route,56.0,0.0,2.0,,,
clock_gate_copies_e,3,route,63.9,0.0,2.2,,,
clock_no_copies_f,3,route,49.5,0.0,7.6,,,
clock_highest_cell_g,3,route,,,,,,
clock_measured_size_h,3,route,81.4,0.0,6.2,,,
signoff_preview_03978d3,3,signoff,,,,,,
signoff_release_1_1,3,signoff,62.3,0.0,2.1,,0,9030.3
eco_raised_1_1_round1,3,eco,41.7,0.0,2.2,,,
grade_reading_800,3,route,-19.5,,,,,9030.3
grade_trial_round1_800,3,eco,9.9,0.0,2.2,,0,9030.3
grade_trial_signoff_800,3,signoff,9.9,0.0,2.1,,0,9030.3
signoff_release_1_2_base,3,signoff,62.3,0.0,2.1,,0,9030.3
signoff_release_1_2_raised,3,signoff,43.5,0.0,2.1,,0,9030.3
eco_grade_1_2_round1,3,eco,9.9,0.0,2.2,,0,9030.3
signoff_release_1_2_fast,3,signoff,9.9,0.0,2.1,,0,9030.3
tree_1_3_attempt1,3,grt,59.3,0.0,7.7,68,,
tree_1_3_attempt2,3,grt,116.4,0.0,7.3,68,,
tree_1_3_attempt3,3,grt,99.0,0.0,7.6,23,,
tree_1_3_attempt4,3,grt,96.6,0.0,7.2,62,,
tree_1_3_attempt5,3,grt,106.9,0.0,8.3,50,,
tree_1_3_attempt6,3,grt,114.0,0.0,8.3,55,,
tree_1_3_attempt7,3,grt,77.2,0.0,6.4,48,,
signoff_release_1_3_base,3,signoff,70.4,0.0,5.9,,0,8895.7
signoff_release_1_3_raised,3,signoff,51.5,0.0,5.9,,0,8895.7
eco_raised_1_3_round1,3,eco,50.9,0.0,5.9,,0,8895.7
eco_grade_1_3_round1,3,eco,5.4,0.0,5.9,,0,
change_b_1_4,3,eco,68.8,0.0,6.0,,0,8925.6
signoff_release_1_4_base,3,signoff,70.1,0.0,6.0,,0,8925.6
signoff_release_1_4_raised,3,signoff,51.2,0.0,6.0,,0,8925.6
eco_raised_1_4_round1,3,eco,49.9,0.0,6.0,,0,8925.6
eco_grade_1_4_round1,3,eco,8.1,0.0,6.0,,0,
signoff_release_1_4_fast,3,signoff,8.1,0.0,6.0,,0,8925.6
signoff_release_1_5_base_s,3,signoff,108.4,0.0,4.9,,0,9008.3
signoff_release_1_5_base,3,signoff,52.7,0.0,4.9,,0,9008.3
signoff_release_1_5_raised,3,signoff,18.4,0.0,4.9,,0,9008.3
signoff_release_1_5_fast,3,signoff,5.1,0.0,4.9,,0,9008.3
signoff_release_1_6_base_s,3,signoff,108.4,0.0,4.9,,0,9008.3
signoff_release_1_6_base,3,signoff,50.0,0.0,4.9,,0,9008.3
signoff_release_1_6_raised,3,signoff,15.7,0.0,4.9,,0,9008.3
signoff_release_1_6_fast,3,signoff,4.7,0.0,4.9,,0,9008.3
