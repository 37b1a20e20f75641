name,figure,value
steatite_ll,bench_replay_latency_cycles,12
steatite_ll,bench_rx_flits_per_kcycle,1000
steatite_ll,bench_rx_latency_cycles,4
steatite_ll,bench_tx_flits_per_kcycle,1000
steatite_ll,bench_workload_window_end_ns,2174.9
steatite_ll,bench_workload_window_start_ns,398.9
steatite_ll,cell_area_um2,17587.6
steatite_ll,core_area_um2,49862.2
steatite_ll,die_area_um2,51836.7
steatite_ll,excepted_endpoints,1400
steatite_ll,exceptions,23
steatite_ll,hold_slack_ns,0.001068
steatite_ll,max_delays_ns,0.8889
steatite_ll,period_ns,0.8889
steatite_ll,power_mw,148.157
steatite_ll,setup_slack_ns,0.008966
steatite_ll,synth_cells,75143
steatite_ll,timed_endpoints,178864
steatite_ll,wire_length_um,1.14785e+06
