name,figure,value
flm_slice,bench_cycles,10620
flm_slice,bench_dac_samples_per_kcycle,1000
flm_slice,bench_user_samples_per_kcycle,12000
flm_slice,bench_users,12
flm_slice,cell_area_um2,6868.89
flm_slice,core_area_um2,13610.5
flm_slice,die_area_um2,13662
flm_slice,excepted_endpoints,184
flm_slice,exceptions,12
flm_slice,hold_slack_ns,0.006943
flm_slice,max_delays_ns,10.868
flm_slice,period_ns,0.868
flm_slice,power_mw,52.5402
flm_slice,setup_slack_ns,0.019694
flm_slice,synth_cells,52695
flm_slice,timed_endpoints,21222
flm_slice,wire_length_um,185458
jishui_flm,bench_cycles,10620
jishui_flm,bench_dac_samples_per_kcycle,1000
jishui_flm,bench_user_samples_per_kcycle,12000
jishui_flm,bench_users,12
jishui_flm,cell_area_um2,1646.75
jishui_flm,core_area_um2,61236.5
jishui_flm,die_area_um2,61349.4
jishui_flm,excepted_endpoints,1020
jishui_flm,exceptions,32
jishui_flm,hold_slack_ns,0.009228
jishui_flm,max_delays_ns,12.534
jishui_flm,period_ns,0.868
jishui_flm,power_mw,233.194
jishui_flm,setup_slack_ns,0.077004
jishui_flm,synth_cells,8978
jishui_flm,timed_endpoints,12084
jishui_flm,user_samples_per_kcycle_each,1000
jishui_flm,wire_length_um,131005
