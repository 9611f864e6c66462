name,figure,value
flm12_slice,bench_cycles,10908
flm12_slice,bench_dac_samples_per_kcycle,1000
flm12_slice,bench_user_samples_per_kcycle,12000
flm12_slice,bench_users,12
flm12_slice,cell_area_um2,6850.37
flm12_slice,core_area_um2,13889.7
flm12_slice,die_area_um2,13941.7
flm12_slice,excepted_endpoints,184
flm12_slice,exceptions,12
flm12_slice,hold_slack_ns,0.009069
flm12_slice,max_delays_ns,10.868
flm12_slice,period_ns,0.868
flm12_slice,power_mw,51.8303
flm12_slice,setup_slack_ns,0.041549
flm12_slice,synth_cells,52695
flm12_slice,timed_endpoints,21222
flm12_slice,wire_length_um,180828
flm12_slice_1200,bench_cycles,10932
flm12_slice_1200,bench_dac_samples_per_kcycle,1000
flm12_slice_1200,bench_user_samples_per_kcycle,12000
flm12_slice_1200,bench_users,12
flm12_slice_1200,cell_area_um2,6850.37
flm12_slice_1200,cells_added_moved_pct,0
flm12_slice_1200,core_area_um2,13889.7
flm12_slice_1200,die_area_um2,13941.7
flm12_slice_1200,excepted_endpoints,184
flm12_slice_1200,exceptions,12
flm12_slice_1200,hold_slack_ns,0.008906
flm12_slice_1200,max_delays_ns,10.833
flm12_slice_1200,period_ns,0.833
flm12_slice_1200,power_mw,53.3347
flm12_slice_1200,setup_slack_ns,0.025611
flm12_slice_1200,synth_cells,52695
flm12_slice_1200,timed_endpoints,21222
flm12_slice_1200,wire_length_um,180822
flm_slice,bench_cycles,10793
flm_slice,bench_dac_samples_per_kcycle,1000
flm_slice,bench_user_samples_per_kcycle,8000
flm_slice,bench_users,8
flm_slice,cell_area_um2,4641.91
flm_slice,core_area_um2,9400.25
flm_slice,die_area_um2,9443.17
flm_slice,excepted_endpoints,128
flm_slice,exceptions,12
flm_slice,hold_slack_ns,0.005126
flm_slice,max_delays_ns,10.868
flm_slice,period_ns,0.868
flm_slice,power_mw,34.3806
flm_slice,setup_slack_ns,0.03969
flm_slice,synth_cells,35383
flm_slice,timed_endpoints,14396
flm_slice,wire_length_um,122371
flm_slice_1200,bench_cycles,10824
flm_slice_1200,bench_dac_samples_per_kcycle,1000
flm_slice_1200,bench_user_samples_per_kcycle,8000
flm_slice_1200,bench_users,8
flm_slice_1200,cell_area_um2,4641.91
flm_slice_1200,cells_added_moved_pct,0
flm_slice_1200,core_area_um2,9400.25
flm_slice_1200,die_area_um2,9443.17
flm_slice_1200,excepted_endpoints,128
flm_slice_1200,exceptions,12
flm_slice_1200,hold_slack_ns,0.004922
flm_slice_1200,max_delays_ns,10.833
flm_slice_1200,period_ns,0.833
flm_slice_1200,power_mw,35.3804
flm_slice_1200,setup_slack_ns,0.026012
flm_slice_1200,synth_cells,35383
flm_slice_1200,timed_endpoints,14396
flm_slice_1200,wire_length_um,122371
jishui_flm,bench_cycles,10793
jishui_flm,bench_dac_samples_per_kcycle,1000
jishui_flm,bench_user_samples_per_kcycle,8000
jishui_flm,bench_users,8
jishui_flm,cell_area_um2,1223.55
jishui_flm,core_area_um2,43313.9
jishui_flm,die_area_um2,43409.5
jishui_flm,excepted_endpoints,716
jishui_flm,exceptions,32
jishui_flm,hold_slack_ns,0.00948
jishui_flm,max_delays_ns,12.534
jishui_flm,period_ns,0.868
jishui_flm,power_mw,158.537
jishui_flm,setup_slack_ns,0.126837
jishui_flm,synth_cells,6638
jishui_flm,timed_endpoints,9640
jishui_flm,user_samples_per_kcycle_each,1000
jishui_flm,wire_length_um,94414.4
jishui_flm12,bench_cycles,10908
jishui_flm12,bench_dac_samples_per_kcycle,1000
jishui_flm12,bench_user_samples_per_kcycle,12000
jishui_flm12,bench_users,12
jishui_flm12,cell_area_um2,1654.35
jishui_flm12,core_area_um2,62482.5
jishui_flm12,die_area_um2,62596.3
jishui_flm12,excepted_endpoints,1020
jishui_flm12,exceptions,32
jishui_flm12,hold_slack_ns,0.004211
jishui_flm12,max_delays_ns,12.534
jishui_flm12,period_ns,0.868
jishui_flm12,power_mw,230.54
jishui_flm12,setup_slack_ns,0.128725
jishui_flm12,synth_cells,8893
jishui_flm12,timed_endpoints,12084
jishui_flm12,user_samples_per_kcycle_each,1000
jishui_flm12,wire_length_um,130800
jishui_flm12_1200,bench_cycles,10932
jishui_flm12_1200,bench_dac_samples_per_kcycle,1000
jishui_flm12_1200,bench_user_samples_per_kcycle,12000
jishui_flm12_1200,bench_users,12
jishui_flm12_1200,cell_area_um2,1654.49
jishui_flm12_1200,cells_added_moved_pct,0.0191369
jishui_flm12_1200,core_area_um2,62482.5
jishui_flm12_1200,die_area_um2,62596.3
jishui_flm12_1200,excepted_endpoints,1020
jishui_flm12_1200,exceptions,32
jishui_flm12_1200,hold_slack_ns,0.007161
jishui_flm12_1200,max_delays_ns,12.499
jishui_flm12_1200,period_ns,0.833
jishui_flm12_1200,power_mw,237.07
jishui_flm12_1200,setup_slack_ns,0.093725
jishui_flm12_1200,synth_cells,8893
jishui_flm12_1200,timed_endpoints,12084
jishui_flm12_1200,user_samples_per_kcycle_each,1000
jishui_flm12_1200,wire_length_um,130802
jishui_flm_1200,bench_cycles,10824
jishui_flm_1200,bench_dac_samples_per_kcycle,1000
jishui_flm_1200,bench_user_samples_per_kcycle,8000
jishui_flm_1200,bench_users,8
jishui_flm_1200,cell_area_um2,1223.55
jishui_flm_1200,cells_added_moved_pct,0
jishui_flm_1200,core_area_um2,43313.9
jishui_flm_1200,die_area_um2,43409.5
jishui_flm_1200,excepted_endpoints,716
jishui_flm_1200,exceptions,32
jishui_flm_1200,hold_slack_ns,0.009481
jishui_flm_1200,max_delays_ns,12.499
jishui_flm_1200,period_ns,0.833
jishui_flm_1200,power_mw,162.969
jishui_flm_1200,setup_slack_ns,0.093413
jishui_flm_1200,synth_cells,6638
jishui_flm_1200,timed_endpoints,9640
jishui_flm_1200,user_samples_per_kcycle_each,1000
jishui_flm_1200,wire_length_um,94424.4
