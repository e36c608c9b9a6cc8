name,figure,value
rfc,bench_latency_over_symbol_cycles,26
rfc,bench_refit_cycles,2569
rfc,bench_symbol_cycles,17664
rfc,bench_worst_refit_cycles,3559
rfc,cell_area_um2,1.07896e+06
rfc,core_area_um2,6.41376e+06
rfc,die_area_um2,6.52271e+06
rfc,excepted_endpoints,7196
rfc,exceptions,12
rfc,hold_slack_ns,0.071113
rfc,max_delays_ns,8.333
rfc,period_ns,8.333
rfc,power_mw,14.8432
rfc,setup_slack_ns,0.153682
rfc,synth_cells,44363
rfc,timed_endpoints,43526
rfc,wire_length_um,5.41414e+06
