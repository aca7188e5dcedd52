name,figure,value
nru,bench_cycles,10656
nru,bench_hit_latency_cycles,12
nru,bench_throughput_pct,99.98
nru,bench_workload_end_ns,63042
nru,bench_workload_start_ns,7482
nru,cell_area_um2,1.41396e+06
nru,core_area_um2,6.60813e+06
nru,die_area_um2,6.72266e+06
nru,excepted_endpoints,2596
nru,exceptions,12
nru,hold_slack_ns,0.043039
nru,max_delays_ns,9.259
nru,period_ns,9.259
nru,power_mw,318.383
nru,setup_slack_ns,-0.935115
nru,synth_cells,76863
nru,timed_endpoints,175119
nru,wire_length_um,7.02076e+06
