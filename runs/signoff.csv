name,figure,value
rfc,bench_latency_over_symbol_cycles,27
rfc,bench_refit_cycles,2571
rfc,bench_symbol_cycles,17664
rfc,bench_worst_refit_cycles,3560
rfc,cell_area_um2,1.21608e+06
rfc,core_area_um2,6.41376e+06
rfc,die_area_um2,6.52271e+06
rfc,excepted_endpoints,7224
rfc,exceptions,12
rfc,hold_slack_ns,0.065355
rfc,max_delays_ns,8.333
rfc,period_ns,8.333
rfc,power_mw,19.0495
rfc,setup_slack_ns,0.053142
rfc,synth_cells,44080
rfc,timed_endpoints,43508
rfc,wire_length_um,5.50607e+06
