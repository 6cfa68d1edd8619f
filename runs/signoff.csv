name,figure,value
ief,bench_cycles_per_1k_samples,11000
ief,bench_result_latency_cycles,6312
ief,cell_area_um2,3.1762e+06
ief,core_area_um2,7.10231e+06
ief,die_area_um2,7.21882e+06
ief,excepted_endpoints,5586
ief,exceptions,23
ief,hold_slack_ns,0.077073
ief,max_delays_ns,7.692
ief,period_ns,7.692
ief,power_mw,73.7207
ief,setup_slack_ns,0.217493
ief,synth_cells,123350
ief,timed_endpoints,130684
ief,wire_length_um,9.98175e+06
ief_flight,bench_cycles_per_1k_samples,11000
ief_flight,bench_result_latency_cycles,6312
ief_flight,cell_area_um2,3.18267e+06
ief_flight,core_area_um2,7.10231e+06
ief_flight,die_area_um2,7.21882e+06
ief_flight,excepted_endpoints,5586
ief_flight,exceptions,23
ief_flight,hold_slack_ns,0.075283
ief_flight,max_delays_ns,7.692
ief_flight,period_ns,7.692
ief_flight,power_mw,73.7393
ief_flight,setup_slack_ns,0.217493
ief_flight,synth_cells,123350
ief_flight,timed_endpoints,130684
ief_flight,wire_length_um,9.98094e+06
