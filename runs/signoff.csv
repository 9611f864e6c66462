name,figure,value
flm12_slice,bench_cycles,10908
flm12_slice,bench_dac_samples_per_kcycle,1000
flm12_slice,bench_user_samples_per_kcycle,12000
flm12_slice,bench_users,12
flm12_slice,cell_area_um2,6898.75
flm12_slice,core_area_um2,13837.7
flm12_slice,die_area_um2,13889.7
flm12_slice,excepted_endpoints,184
flm12_slice,exceptions,12
flm12_slice,hold_slack_ns,0.009426
flm12_slice,max_delays_ns,10.868
flm12_slice,period_ns,0.868
flm12_slice,power_mw,51.7638
flm12_slice,setup_slack_ns,0.025753
flm12_slice,synth_cells,52524
flm12_slice,timed_endpoints,21222
flm12_slice,wire_length_um,180263
flm12_slice_1200,bench_cycles,10932
flm12_slice_1200,bench_dac_samples_per_kcycle,1000
flm12_slice_1200,bench_user_samples_per_kcycle,12000
flm12_slice_1200,bench_users,12
flm12_slice_1200,cell_area_um2,6898.79
flm12_slice_1200,cells_added_moved_pct,0.00179282
flm12_slice_1200,core_area_um2,13837.7
flm12_slice_1200,die_area_um2,13889.7
flm12_slice_1200,excepted_endpoints,184
flm12_slice_1200,exceptions,12
flm12_slice_1200,hold_slack_ns,0.009358
flm12_slice_1200,max_delays_ns,10.833
flm12_slice_1200,period_ns,0.833
flm12_slice_1200,power_mw,53.2672
flm12_slice_1200,setup_slack_ns,0.025445
flm12_slice_1200,synth_cells,52524
flm12_slice_1200,timed_endpoints,21222
flm12_slice_1200,wire_length_um,180259
flm_slice,bench_cycles,10793
flm_slice,bench_dac_samples_per_kcycle,1000
flm_slice,bench_user_samples_per_kcycle,8000
flm_slice,bench_users,8
flm_slice,cell_area_um2,4670.81
flm_slice,core_area_um2,9349.16
flm_slice,die_area_um2,9391.85
flm_slice,excepted_endpoints,128
flm_slice,exceptions,12
flm_slice,hold_slack_ns,0.010398
flm_slice,max_delays_ns,10.868
flm_slice,period_ns,0.868
flm_slice,power_mw,34.3703
flm_slice,setup_slack_ns,0.05746
flm_slice,synth_cells,35271
flm_slice,timed_endpoints,14396
flm_slice,wire_length_um,123951
flm_slice_1200,bench_cycles,10824
flm_slice_1200,bench_dac_samples_per_kcycle,1000
flm_slice_1200,bench_user_samples_per_kcycle,8000
flm_slice_1200,bench_users,8
flm_slice_1200,cell_area_um2,4670.81
flm_slice_1200,cells_added_moved_pct,0
flm_slice_1200,core_area_um2,9349.16
flm_slice_1200,die_area_um2,9391.85
flm_slice_1200,excepted_endpoints,128
flm_slice_1200,exceptions,12
flm_slice_1200,hold_slack_ns,0.010635
flm_slice_1200,max_delays_ns,10.833
flm_slice_1200,period_ns,0.833
flm_slice_1200,power_mw,35.3667
flm_slice_1200,setup_slack_ns,0.025114
flm_slice_1200,synth_cells,35271
flm_slice_1200,timed_endpoints,14396
flm_slice_1200,wire_length_um,123951
jishui_flm,bench_cycles,10793
jishui_flm,bench_dac_samples_per_kcycle,1000
jishui_flm,bench_user_samples_per_kcycle,8000
jishui_flm,bench_users,8
jishui_flm,cell_area_um2,1238.13
jishui_flm,core_area_um2,43102.5
jishui_flm,die_area_um2,43197.7
jishui_flm,excepted_endpoints,716
jishui_flm,exceptions,32
jishui_flm,hold_slack_ns,0.011035
jishui_flm,max_delays_ns,12.534
jishui_flm,period_ns,0.868
jishui_flm,power_mw,158.494
jishui_flm,setup_slack_ns,0.160594
jishui_flm,synth_cells,6638
jishui_flm,timed_endpoints,9640
jishui_flm,user_samples_per_kcycle_each,1000
jishui_flm,wire_length_um,94072.8
jishui_flm12,bench_cycles,10908
jishui_flm12,bench_dac_samples_per_kcycle,1000
jishui_flm12,bench_user_samples_per_kcycle,12000
jishui_flm12,bench_users,12
jishui_flm12,cell_area_um2,1670.07
jishui_flm12,core_area_um2,62254.9
jishui_flm12,die_area_um2,62368.7
jishui_flm12,excepted_endpoints,1020
jishui_flm12,exceptions,32
jishui_flm12,hold_slack_ns,0.007944
jishui_flm12,max_delays_ns,12.534
jishui_flm12,period_ns,0.868
jishui_flm12,power_mw,230.154
jishui_flm12,setup_slack_ns,0.147285
jishui_flm12,synth_cells,8893
jishui_flm12,timed_endpoints,12084
jishui_flm12,user_samples_per_kcycle_each,1000
jishui_flm12,wire_length_um,128909
jishui_flm12_1200,bench_cycles,10932
jishui_flm12_1200,bench_dac_samples_per_kcycle,1000
jishui_flm12_1200,bench_user_samples_per_kcycle,12000
jishui_flm12_1200,bench_users,12
jishui_flm12_1200,cell_area_um2,1670.14
jishui_flm12_1200,cells_added_moved_pct,0.00940291
jishui_flm12_1200,core_area_um2,62254.9
jishui_flm12_1200,die_area_um2,62368.7
jishui_flm12_1200,excepted_endpoints,1020
jishui_flm12_1200,exceptions,32
jishui_flm12_1200,hold_slack_ns,0.008706
jishui_flm12_1200,max_delays_ns,12.499
jishui_flm12_1200,period_ns,0.833
jishui_flm12_1200,power_mw,236.674
jishui_flm12_1200,setup_slack_ns,0.112286
jishui_flm12_1200,synth_cells,8893
jishui_flm12_1200,timed_endpoints,12084
jishui_flm12_1200,user_samples_per_kcycle_each,1000
jishui_flm12_1200,wire_length_um,128910
jishui_flm12_1200_meco1,bench_cycles,10932
jishui_flm12_1200_meco1,bench_dac_samples_per_kcycle,1000
jishui_flm12_1200_meco1,bench_user_samples_per_kcycle,12000
jishui_flm12_1200_meco1,bench_users,12
jishui_flm12_1200_meco1,cell_area_um2,1670.14
jishui_flm12_1200_meco1,core_area_um2,62254.9
jishui_flm12_1200_meco1,die_area_um2,62368.7
jishui_flm12_1200_meco1,excepted_endpoints,1020
jishui_flm12_1200_meco1,exceptions,32
jishui_flm12_1200_meco1,hold_slack_ns,0.0087
jishui_flm12_1200_meco1,max_delays_ns,12.499
jishui_flm12_1200_meco1,period_ns,0.833
jishui_flm12_1200_meco1,power_mw,236.676
jishui_flm12_1200_meco1,setup_slack_ns,0.112279
jishui_flm12_1200_meco1,synth_cells,8873
jishui_flm12_1200_meco1,timed_endpoints,12084
jishui_flm12_1200_meco1,user_samples_per_kcycle_each,1000
jishui_flm12_1200_meco1,wire_length_um,129725
jishui_flm12_meco1,bench_cycles,10908
jishui_flm12_meco1,bench_dac_samples_per_kcycle,1000
jishui_flm12_meco1,bench_user_samples_per_kcycle,12000
jishui_flm12_meco1,bench_users,12
jishui_flm12_meco1,cell_area_um2,1670.07
jishui_flm12_meco1,core_area_um2,62254.9
jishui_flm12_meco1,die_area_um2,62368.7
jishui_flm12_meco1,excepted_endpoints,1020
jishui_flm12_meco1,exceptions,32
jishui_flm12_meco1,hold_slack_ns,0.007826
jishui_flm12_meco1,max_delays_ns,12.534
jishui_flm12_meco1,period_ns,0.868
jishui_flm12_meco1,power_mw,230.156
jishui_flm12_meco1,setup_slack_ns,0.147279
jishui_flm12_meco1,synth_cells,8873
jishui_flm12_meco1,timed_endpoints,12084
jishui_flm12_meco1,user_samples_per_kcycle_each,1000
jishui_flm12_meco1,wire_length_um,129722
jishui_flm_1200,bench_cycles,10824
jishui_flm_1200,bench_dac_samples_per_kcycle,1000
jishui_flm_1200,bench_user_samples_per_kcycle,8000
jishui_flm_1200,bench_users,8
jishui_flm_1200,cell_area_um2,1238.13
jishui_flm_1200,cells_added_moved_pct,0
jishui_flm_1200,core_area_um2,43102.5
jishui_flm_1200,die_area_um2,43197.7
jishui_flm_1200,excepted_endpoints,716
jishui_flm_1200,exceptions,32
jishui_flm_1200,hold_slack_ns,0.011044
jishui_flm_1200,max_delays_ns,12.499
jishui_flm_1200,period_ns,0.833
jishui_flm_1200,power_mw,162.913
jishui_flm_1200,setup_slack_ns,0.125938
jishui_flm_1200,synth_cells,6638
jishui_flm_1200,timed_endpoints,9640
jishui_flm_1200,user_samples_per_kcycle_each,1000
jishui_flm_1200,wire_length_um,94075.8
jishui_flm_1200_meco1,bench_cycles,10824
jishui_flm_1200_meco1,bench_dac_samples_per_kcycle,1000
jishui_flm_1200_meco1,bench_user_samples_per_kcycle,8000
jishui_flm_1200_meco1,bench_users,8
jishui_flm_1200_meco1,cell_area_um2,1238.13
jishui_flm_1200_meco1,core_area_um2,43102.5
jishui_flm_1200_meco1,die_area_um2,43197.7
jishui_flm_1200_meco1,excepted_endpoints,716
jishui_flm_1200_meco1,exceptions,32
jishui_flm_1200_meco1,hold_slack_ns,0.011044
jishui_flm_1200_meco1,max_delays_ns,12.499
jishui_flm_1200_meco1,period_ns,0.833
jishui_flm_1200_meco1,power_mw,162.914
jishui_flm_1200_meco1,setup_slack_ns,0.126207
jishui_flm_1200_meco1,synth_cells,6704
jishui_flm_1200_meco1,timed_endpoints,9640
jishui_flm_1200_meco1,user_samples_per_kcycle_each,1000
jishui_flm_1200_meco1,wire_length_um,94430.6
jishui_flm_meco1,bench_cycles,10793
jishui_flm_meco1,bench_dac_samples_per_kcycle,1000
jishui_flm_meco1,bench_user_samples_per_kcycle,8000
jishui_flm_meco1,bench_users,8
jishui_flm_meco1,cell_area_um2,1238.13
jishui_flm_meco1,core_area_um2,43102.5
jishui_flm_meco1,die_area_um2,43197.7
jishui_flm_meco1,excepted_endpoints,716
jishui_flm_meco1,exceptions,32
jishui_flm_meco1,hold_slack_ns,0.011035
jishui_flm_meco1,max_delays_ns,12.534
jishui_flm_meco1,period_ns,0.868
jishui_flm_meco1,power_mw,158.496
jishui_flm_meco1,setup_slack_ns,0.160884
jishui_flm_meco1,synth_cells,6704
jishui_flm_meco1,timed_endpoints,9640
jishui_flm_meco1,user_samples_per_kcycle_each,1000
jishui_flm_meco1,wire_length_um,94427.6
