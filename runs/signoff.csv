name,figure,value
railhead,bench_branch_ipc_permille,1000
railhead,bench_event_latency_cycles,7
railhead,bench_event_latency_exception_cycles,82
railhead,bench_ipc_permille,1000
railhead,cell_area_um2,366356
railhead,core_area_um2,3.51348e+06
railhead,die_area_um2,3.60947e+06
railhead,excepted_endpoints,4263
railhead,exceptions,17
railhead,hold_slack_ns,0.057474
railhead,max_delays_ns,95
railhead,period_ns,12.5
railhead,power_mw,84.8673
railhead,setup_slack_ns,-0.480828
railhead,synth_cells,35824
railhead,timed_endpoints,22187
railhead,wire_length_um,2.71545e+06
railhead_eco,bench_branch_ipc_permille,1000
railhead_eco,bench_event_latency_cycles,7
railhead_eco,bench_event_latency_exception_cycles,82
railhead_eco,bench_ipc_permille,1000
railhead_eco,cell_area_um2,370543
railhead_eco,core_area_um2,3.51348e+06
railhead_eco,die_area_um2,3.60947e+06
railhead_eco,eco_cells,139
railhead_eco,excepted_endpoints,4269
railhead_eco,exceptions,17
railhead_eco,hold_slack_ns,0.048932
railhead_eco,max_delays_ns,95
railhead_eco,period_ns,12.5
railhead_eco,power_mw,85.401
railhead_eco,setup_slack_ns,-4.23621
railhead_eco,synth_cells,35587
railhead_eco,timed_endpoints,22266
railhead_eco,wire_length_um,2.81735e+06
