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
