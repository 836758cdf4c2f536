name,figure,value
railhead,bench_branch_ipc_permille,1000
railhead,bench_event_latency_cycles,7
railhead,bench_event_latency_exception_cycles,82
railhead,bench_ipc_permille,1000
railhead,cell_area_um2,368649
railhead,core_area_um2,3.51348e+06
railhead,die_area_um2,3.60947e+06
railhead,excepted_endpoints,4261
railhead,exceptions,17
railhead,hold_slack_ns,0.055412
railhead,max_delays_ns,95
railhead,period_ns,12.5
railhead,power_mw,85.2139
railhead,setup_slack_ns,-0.963267
railhead,synth_cells,35824
railhead,timed_endpoints,22186
railhead,wire_length_um,2.78184e+06
