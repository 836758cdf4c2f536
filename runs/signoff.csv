name,figure,value
railhead,bench_branch_ipc_permille,1000
railhead,bench_event_latency_cycles,7
railhead,bench_event_latency_exception_cycles,82
railhead,bench_ipc_permille,1000
railhead,cell_area_um2,369813
railhead,core_area_um2,3.51348e+06
railhead,die_area_um2,3.60947e+06
railhead,excepted_endpoints,4293
railhead,exceptions,17
railhead,hold_slack_ns,0.047305
railhead,max_delays_ns,95
railhead,period_ns,12.5
railhead,power_mw,86.0039
railhead,setup_slack_ns,-0.755819
railhead,synth_cells,35414
railhead,timed_endpoints,22222
railhead,wire_length_um,2.77457e+06
