name,figure,value
cetu,bench_capture_latency_cycles,8
cetu,bench_release_per_kcycle,1000
cetu,cell_area_um2,1.1884e+06
cetu,core_area_um2,3.16296e+06
cetu,die_area_um2,3.24948e+06
cetu,excepted_endpoints,36238
cetu,exceptions,15
cetu,hold_slack_ns,0.083415
cetu,max_delays_ns,67.14
cetu,period_ns,7.14
cetu,power_mw,49.6235
cetu,setup_slack_ns,0.60097
cetu,synth_cells,45950
cetu,timed_endpoints,67359
cetu,wire_length_um,4.3932e+06
trial_top,bench_capture_latency_cycles,8
trial_top,bench_release_per_kcycle,1000
trial_top,cell_area_um2,3686.86
trial_top,core_area_um2,3.96938e+06
trial_top,die_area_um2,4.06515e+06
trial_top,excepted_endpoints,6
trial_top,exceptions,7
trial_top,hold_slack_ns,0.141339
trial_top,period_ns,7.14
trial_top,power_mw,50.7461
trial_top,setup_slack_ns,1.07125
trial_top,synth_cells,0
trial_top,timed_endpoints,1001
trial_top,wire_length_um,63591
