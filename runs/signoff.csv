name,figure,value
nru,bench_cycles,10656
nru,bench_hit_latency_cycles,12
nru,bench_throughput_pct,99.98
nru,bench_workload_end_ns,63042
nru,bench_workload_start_ns,7482
nru,cell_area_um2,1.41445e+06
nru,core_area_um2,6.60813e+06
nru,die_area_um2,6.72266e+06
nru,excepted_endpoints,2596
nru,exceptions,12
nru,hold_slack_ns,0.050724
nru,max_delays_ns,9.259
nru,mend_cells_changed,1
nru,period_ns,9.259
nru,power_mw,318.789
nru,setup_slack_ns,0.012943
nru,synth_cells,76863
nru,timed_endpoints,175119
nru,wire_length_um,7.02769e+06
nru_b,bench_cycles,10656
nru_b,bench_hit_latency_cycles,12
nru_b,bench_throughput_pct,99.98
nru_b,bench_workload_end_ns,63042
nru_b,bench_workload_start_ns,7482
nru_b,cell_area_um2,1.41525e+06
nru_b,core_area_um2,6.60813e+06
nru_b,die_area_um2,6.72266e+06
nru_b,eco_cells_changed,6
nru_b,excepted_endpoints,2596
nru_b,exceptions,12
nru_b,hold_slack_ns,0.030036
nru_b,max_delays_ns,9.259
nru_b,period_ns,9.259
nru_b,power_mw,318.798
nru_b,setup_slack_ns,0.012363
nru_b,synth_cells,76863
nru_b,timed_endpoints,175119
nru_b,wire_length_um,7.01478e+06
