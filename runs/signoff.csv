name,figure,value
ferret_drs,bench_doorbell_latency_cycles,10
ferret_drs,bench_power_window_end_ns,13575.3
ferret_drs,bench_power_window_start_ns,11351.3
ferret_drs,bench_req_per_cycle,1
ferret_drs,bench_visit_interval_cycles,2
ferret_drs,cell_area_um2,12116.7
ferret_drs,core_area_um2,51195.5
ferret_drs,die_area_um2,59497.5
ferret_drs,excepted_endpoints,40
ferret_drs,exceptions,16
ferret_drs,hold_slack_ns,0.005983
ferret_drs,max_delays_ns,1.111
ferret_drs,period_ns,1.111
ferret_drs,power_mw,90.4492
ferret_drs,setup_slack_ns,0.015604
ferret_drs,synth_cells,91303
ferret_drs,timed_endpoints,68864
ferret_drs,wire_length_um,915788
ferret_upper,bench_doorbell_latency_cycles,10
ferret_upper,bench_power_window_end_ns,13575.3
ferret_upper,bench_power_window_start_ns,11351.3
ferret_upper,bench_req_per_cycle,1
ferret_upper,bench_visit_interval_cycles,2
ferret_upper,cell_area_um2,1534.37
ferret_upper,core_area_um2,13266.3
ferret_upper,die_area_um2,13404.1
ferret_upper,excepted_endpoints,0
ferret_upper,exceptions,4
ferret_upper,hold_slack_ns,0.010476
ferret_upper,period_ns,1.111
ferret_upper,power_mw,31.1966
ferret_upper,setup_slack_ns,0.005276
ferret_upper,synth_cells,11165
ferret_upper,timed_endpoints,6122
ferret_upper,wire_length_um,182885
