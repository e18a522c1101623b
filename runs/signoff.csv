name,figure,value
cetu,bench_capture_latency_cycles,8
cetu,bench_release_per_kcycle,1000
cetu,cell_area_um2,1.18925e+06
cetu,core_area_um2,3.16296e+06
cetu,die_area_um2,3.24948e+06
cetu,excepted_endpoints,12110
cetu,exceptions,16
cetu,hold_slack_ns,0.097799
cetu,max_delays_ns,67.14
cetu,period_ns,7.14
cetu,power_mw,71.1907
cetu,setup_slack_ns,0.239325
cetu,synth_cells,45707
cetu,timed_endpoints,54356
cetu,wire_length_um,4.30528e+06
