name,figure,value
tdec,bench_busy_end_ns,860935
tdec,bench_busy_start_ns,50158
tdec,bench_decode_cycles,38040
tdec,bench_idle_end_ns,867135
tdec,bench_idle_start_ns,862135
tdec,cell_area_um2,822068
tdec,core_area_um2,5.24909e+06
tdec,die_area_um2,5.48629e+06
tdec,excepted_endpoints,642
tdec,exceptions,22
tdec,hold_slack_ns,0.029873
tdec,max_delays_ns,10
tdec,period_ns,10
tdec,power_mw,67.5781
tdec,setup_slack_ns,0.10496
tdec,synth_cells,37577
tdec,timed_endpoints,29909
tdec,wire_length_um,3.90042e+06
tdec_eco,bench_busy_end_ns,860935
tdec_eco,bench_busy_start_ns,50158
tdec_eco,bench_decode_cycles,38040
tdec_eco,bench_idle_end_ns,867135
tdec_eco,bench_idle_start_ns,862135
tdec_eco,cell_area_um2,822068
tdec_eco,core_area_um2,5.24909e+06
tdec_eco,die_area_um2,5.48629e+06
tdec_eco,excepted_endpoints,642
tdec_eco,exceptions,22
tdec_eco,hold_slack_ns,0.026666
tdec_eco,max_delays_ns,10
tdec_eco,period_ns,10
tdec_eco,power_mw,67.5867
tdec_eco,setup_slack_ns,0.098958
tdec_eco,synth_cells,37657
tdec_eco,timed_endpoints,29915
tdec_eco,wire_length_um,3.90642e+06
