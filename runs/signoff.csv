name,figure,value
railhead,bench_branch_ipc_permille,1000
railhead,bench_event_latency_cycles,7
railhead,bench_event_latency_exception_cycles,82
railhead,bench_ipc_permille,1000
railhead,cell_area_um2,365513
railhead,core_area_um2,3.51348e+06
railhead,die_area_um2,3.60947e+06
railhead,excepted_endpoints,4253
railhead,exceptions,17
railhead,hold_slack_ns,0.044879
railhead,max_delays_ns,95
railhead,period_ns,12.5
railhead,power_mw,82.5068
railhead,setup_slack_ns,-0.502077
railhead,synth_cells,35414
railhead,timed_endpoints,22101
railhead,wire_length_um,2.78915e+06
