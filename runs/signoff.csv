name,figure,value
cetu,bench_capture_latency_cycles,8
cetu,bench_release_per_kcycle,1000
cetu,cell_area_um2,1.19177e+06
cetu,core_area_um2,3.16296e+06
cetu,die_area_um2,3.24948e+06
cetu,excepted_endpoints,12118
cetu,exceptions,16
cetu,hold_slack_ns,0.097748
cetu,max_delays_ns,67.14
cetu,period_ns,7.14
cetu,power_mw,72.2944
cetu,setup_slack_ns,0.608416
cetu,synth_cells,45817
cetu,timed_endpoints,54380
cetu,wire_length_um,4.37096e+06
cetu-eco,bench_capture_latency_cycles,8
cetu-eco,bench_release_per_kcycle,1000
cetu-eco,cell_area_um2,1.19219e+06
cetu-eco,core_area_um2,3.16296e+06
cetu-eco,die_area_um2,3.24948e+06
cetu-eco,excepted_endpoints,12118
cetu-eco,exceptions,16
cetu-eco,hold_slack_ns,0.097748
cetu-eco,max_delays_ns,67.14
cetu-eco,period_ns,7.14
cetu-eco,power_mw,72.3001
cetu-eco,setup_slack_ns,0.431911
cetu-eco,synth_cells,45911
cetu-eco,timed_endpoints,54380
cetu-eco,wire_length_um,4.37953e+06
trial_top,bench_capture_latency_cycles,8
trial_top,bench_release_per_kcycle,1000
trial_top,cell_area_um2,3688.68
trial_top,core_area_um2,3.96938e+06
trial_top,die_area_um2,4.06515e+06
trial_top,excepted_endpoints,4
trial_top,exceptions,6
trial_top,hold_slack_ns,0.142841
trial_top,period_ns,7.14
trial_top,power_mw,72.6504
trial_top,setup_slack_ns,1.3213
trial_top,synth_cells,0
trial_top,timed_endpoints,1000
trial_top,wire_length_um,61009.5
