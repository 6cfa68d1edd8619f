name,figure,value
ief,bench_cycles_per_1k_samples,11000
ief,bench_result_latency_cycles,6312
ief,cell_area_um2,3.24532e+06
ief,core_area_um2,7.10231e+06
ief,die_area_um2,7.21882e+06
ief,excepted_endpoints,5622
ief,exceptions,23
ief,hold_slack_ns,0.080049
ief,max_delays_ns,7.692
ief,period_ns,7.692
ief,power_mw,75.33
ief,setup_slack_ns,0.144734
ief,synth_cells,128254
ief,timed_endpoints,131840
ief,wire_length_um,1.05753e+07
ief_flight,bench_cycles_per_1k_samples,11000
ief_flight,bench_result_latency_cycles,6312
ief_flight,cell_area_um2,3.25055e+06
ief_flight,core_area_um2,7.10231e+06
ief_flight,die_area_um2,7.21882e+06
ief_flight,excepted_endpoints,5622
ief_flight,exceptions,23
ief_flight,hold_slack_ns,0.060017
ief_flight,max_delays_ns,7.692
ief_flight,period_ns,7.692
ief_flight,power_mw,75.3385
ief_flight,setup_slack_ns,0.145041
ief_flight,synth_cells,128254
ief_flight,timed_endpoints,131840
ief_flight,wire_length_um,1.05577e+07
