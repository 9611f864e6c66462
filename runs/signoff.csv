name,figure,value
flm12_slice,bench_cycles,10908
flm12_slice,bench_dac_samples_per_kcycle,1000
flm12_slice,bench_user_samples_per_kcycle,12000
flm12_slice,bench_users,12
flm12_slice,cell_area_um2,6912.6
flm12_slice,core_area_um2,13889.7
flm12_slice,die_area_um2,13941.7
flm12_slice,excepted_endpoints,184
flm12_slice,exceptions,12
flm12_slice,hold_slack_ns,0.008651
flm12_slice,max_delays_ns,10.868
flm12_slice,period_ns,0.868
flm12_slice,power_mw,51.8283
flm12_slice,setup_slack_ns,0.042086
flm12_slice,synth_cells,52695
flm12_slice,timed_endpoints,21222
flm12_slice,wire_length_um,181248
flm12_slice_1200,bench_cycles,10932
flm12_slice_1200,bench_dac_samples_per_kcycle,1000
flm12_slice_1200,bench_user_samples_per_kcycle,12000
flm12_slice_1200,bench_users,12
flm12_slice_1200,cell_area_um2,6912.6
flm12_slice_1200,cells_added_moved_pct,0
flm12_slice_1200,core_area_um2,13889.7
flm12_slice_1200,die_area_um2,13941.7
flm12_slice_1200,excepted_endpoints,184
flm12_slice_1200,exceptions,12
flm12_slice_1200,hold_slack_ns,0.008887
flm12_slice_1200,max_delays_ns,10.833
flm12_slice_1200,period_ns,0.833
flm12_slice_1200,power_mw,53.3325
flm12_slice_1200,setup_slack_ns,0.025423
flm12_slice_1200,synth_cells,52695
flm12_slice_1200,timed_endpoints,21222
flm12_slice_1200,wire_length_um,181249
flm_slice,bench_cycles,10793
flm_slice,bench_dac_samples_per_kcycle,1000
flm_slice,bench_user_samples_per_kcycle,8000
flm_slice,bench_users,8
flm_slice,cell_area_um2,4686.11
flm_slice,core_area_um2,9400.25
flm_slice,die_area_um2,9443.17
flm_slice,excepted_endpoints,128
flm_slice,exceptions,12
flm_slice,hold_slack_ns,0.006054
flm_slice,max_delays_ns,10.868
flm_slice,period_ns,0.868
flm_slice,power_mw,34.3828
flm_slice,setup_slack_ns,0.042374
flm_slice,synth_cells,35383
flm_slice,timed_endpoints,14396
flm_slice,wire_length_um,122667
flm_slice_1200,bench_cycles,10824
flm_slice_1200,bench_dac_samples_per_kcycle,1000
flm_slice_1200,bench_user_samples_per_kcycle,8000
flm_slice_1200,bench_users,8
flm_slice_1200,cell_area_um2,4686.11
flm_slice_1200,cells_added_moved_pct,0
flm_slice_1200,core_area_um2,9400.25
flm_slice_1200,die_area_um2,9443.17
flm_slice_1200,excepted_endpoints,128
flm_slice_1200,exceptions,12
flm_slice_1200,hold_slack_ns,0.005953
flm_slice_1200,max_delays_ns,10.833
flm_slice_1200,period_ns,0.833
flm_slice_1200,power_mw,35.3827
flm_slice_1200,setup_slack_ns,0.026542
flm_slice_1200,synth_cells,35383
flm_slice_1200,timed_endpoints,14396
flm_slice_1200,wire_length_um,122664
jishui_flm,bench_cycles,10793
jishui_flm,bench_dac_samples_per_kcycle,1000
jishui_flm,bench_user_samples_per_kcycle,8000
jishui_flm,bench_users,8
jishui_flm,cell_area_um2,1238.53
jishui_flm,core_area_um2,43313.9
jishui_flm,die_area_um2,43409.5
jishui_flm,excepted_endpoints,716
jishui_flm,exceptions,32
jishui_flm,hold_slack_ns,0.006746
jishui_flm,max_delays_ns,12.534
jishui_flm,period_ns,0.868
jishui_flm,power_mw,158.545
jishui_flm,setup_slack_ns,0.105274
jishui_flm,synth_cells,6638
jishui_flm,timed_endpoints,9640
jishui_flm,user_samples_per_kcycle_each,1000
jishui_flm,wire_length_um,94626.9
jishui_flm12,bench_cycles,10908
jishui_flm12,bench_dac_samples_per_kcycle,1000
jishui_flm12,bench_user_samples_per_kcycle,12000
jishui_flm12,bench_users,12
jishui_flm12,cell_area_um2,1669.57
jishui_flm12,core_area_um2,62482.5
jishui_flm12,die_area_um2,62596.3
jishui_flm12,excepted_endpoints,1020
jishui_flm12,exceptions,32
jishui_flm12,hold_slack_ns,0.007548
jishui_flm12,max_delays_ns,12.534
jishui_flm12,period_ns,0.868
jishui_flm12,power_mw,230.427
jishui_flm12,setup_slack_ns,0.18707
jishui_flm12,synth_cells,8893
jishui_flm12,timed_endpoints,12084
jishui_flm12,user_samples_per_kcycle_each,1000
jishui_flm12,wire_length_um,130365
jishui_flm12_1200,bench_cycles,10932
jishui_flm12_1200,bench_dac_samples_per_kcycle,1000
jishui_flm12_1200,bench_user_samples_per_kcycle,12000
jishui_flm12_1200,bench_users,12
jishui_flm12_1200,cell_area_um2,1669.57
jishui_flm12_1200,cells_added_moved_pct,0
jishui_flm12_1200,core_area_um2,62482.5
jishui_flm12_1200,die_area_um2,62596.3
jishui_flm12_1200,excepted_endpoints,1020
jishui_flm12_1200,exceptions,32
jishui_flm12_1200,hold_slack_ns,0.007568
jishui_flm12_1200,max_delays_ns,12.499
jishui_flm12_1200,period_ns,0.833
jishui_flm12_1200,power_mw,236.952
jishui_flm12_1200,setup_slack_ns,0.15207
jishui_flm12_1200,synth_cells,8893
jishui_flm12_1200,timed_endpoints,12084
jishui_flm12_1200,user_samples_per_kcycle_each,1000
jishui_flm12_1200,wire_length_um,130365
jishui_flm12_1200_meco1,bench_cycles,10932
jishui_flm12_1200_meco1,bench_dac_samples_per_kcycle,1000
jishui_flm12_1200_meco1,bench_user_samples_per_kcycle,12000
jishui_flm12_1200_meco1,bench_users,12
jishui_flm12_1200_meco1,cell_area_um2,1669.57
jishui_flm12_1200_meco1,core_area_um2,62482.5
jishui_flm12_1200_meco1,die_area_um2,62596.3
jishui_flm12_1200_meco1,excepted_endpoints,1020
jishui_flm12_1200_meco1,exceptions,32
jishui_flm12_1200_meco1,hold_slack_ns,0.007568
jishui_flm12_1200_meco1,max_delays_ns,12.499
jishui_flm12_1200_meco1,period_ns,0.833
jishui_flm12_1200_meco1,power_mw,236.954
jishui_flm12_1200_meco1,setup_slack_ns,0.15207
jishui_flm12_1200_meco1,synth_cells,8873
jishui_flm12_1200_meco1,timed_endpoints,12084
jishui_flm12_1200_meco1,user_samples_per_kcycle_each,1000
jishui_flm12_1200_meco1,wire_length_um,130905
jishui_flm12_meco1,bench_cycles,10908
jishui_flm12_meco1,bench_dac_samples_per_kcycle,1000
jishui_flm12_meco1,bench_user_samples_per_kcycle,12000
jishui_flm12_meco1,bench_users,12
jishui_flm12_meco1,cell_area_um2,1669.57
jishui_flm12_meco1,core_area_um2,62482.5
jishui_flm12_meco1,die_area_um2,62596.3
jishui_flm12_meco1,excepted_endpoints,1020
jishui_flm12_meco1,exceptions,32
jishui_flm12_meco1,hold_slack_ns,0.007568
jishui_flm12_meco1,max_delays_ns,12.534
jishui_flm12_meco1,period_ns,0.868
jishui_flm12_meco1,power_mw,230.428
jishui_flm12_meco1,setup_slack_ns,0.18707
jishui_flm12_meco1,synth_cells,8873
jishui_flm12_meco1,timed_endpoints,12084
jishui_flm12_meco1,user_samples_per_kcycle_each,1000
jishui_flm12_meco1,wire_length_um,130905
jishui_flm_1200,bench_cycles,10824
jishui_flm_1200,bench_dac_samples_per_kcycle,1000
jishui_flm_1200,bench_user_samples_per_kcycle,8000
jishui_flm_1200,bench_users,8
jishui_flm_1200,cell_area_um2,1238.53
jishui_flm_1200,cells_added_moved_pct,0
jishui_flm_1200,core_area_um2,43313.9
jishui_flm_1200,die_area_um2,43409.5
jishui_flm_1200,excepted_endpoints,716
jishui_flm_1200,exceptions,32
jishui_flm_1200,hold_slack_ns,0.006825
jishui_flm_1200,max_delays_ns,12.499
jishui_flm_1200,period_ns,0.833
jishui_flm_1200,power_mw,162.979
jishui_flm_1200,setup_slack_ns,0.070464
jishui_flm_1200,synth_cells,6638
jishui_flm_1200,timed_endpoints,9640
jishui_flm_1200,user_samples_per_kcycle_each,1000
jishui_flm_1200,wire_length_um,94629.3
jishui_flm_1200_meco1,bench_cycles,10824
jishui_flm_1200_meco1,bench_dac_samples_per_kcycle,1000
jishui_flm_1200_meco1,bench_user_samples_per_kcycle,8000
jishui_flm_1200_meco1,bench_users,8
jishui_flm_1200_meco1,cell_area_um2,1238.53
jishui_flm_1200_meco1,core_area_um2,43313.9
jishui_flm_1200_meco1,die_area_um2,43409.5
jishui_flm_1200_meco1,excepted_endpoints,716
jishui_flm_1200_meco1,exceptions,32
jishui_flm_1200_meco1,hold_slack_ns,0.006821
jishui_flm_1200_meco1,max_delays_ns,12.499
jishui_flm_1200_meco1,period_ns,0.833
jishui_flm_1200_meco1,power_mw,162.98
jishui_flm_1200_meco1,setup_slack_ns,0.07055
jishui_flm_1200_meco1,synth_cells,6704
jishui_flm_1200_meco1,timed_endpoints,9640
jishui_flm_1200_meco1,user_samples_per_kcycle_each,1000
jishui_flm_1200_meco1,wire_length_um,94929.1
jishui_flm_meco1,bench_cycles,10793
jishui_flm_meco1,bench_dac_samples_per_kcycle,1000
jishui_flm_meco1,bench_user_samples_per_kcycle,8000
jishui_flm_meco1,bench_users,8
jishui_flm_meco1,cell_area_um2,1238.53
jishui_flm_meco1,core_area_um2,43313.9
jishui_flm_meco1,die_area_um2,43409.5
jishui_flm_meco1,excepted_endpoints,716
jishui_flm_meco1,exceptions,32
jishui_flm_meco1,hold_slack_ns,0.006735
jishui_flm_meco1,max_delays_ns,12.534
jishui_flm_meco1,period_ns,0.868
jishui_flm_meco1,power_mw,158.547
jishui_flm_meco1,setup_slack_ns,0.105614
jishui_flm_meco1,synth_cells,6704
jishui_flm_meco1,timed_endpoints,9640
jishui_flm_meco1,user_samples_per_kcycle_each,1000
jishui_flm_meco1,wire_length_um,94926.7
