name,figure,value
nru,bench_cycles,10656
nru,bench_hit_latency_cycles,11
nru,bench_throughput_pct,99.98
nru,bench_workload_end_ns,63033
nru,bench_workload_start_ns,7473
nru,cell_area_um2,1.21178e+06
nru,core_area_um2,6.60813e+06
nru,die_area_um2,6.72266e+06
nru,excepted_endpoints,2596
nru,exceptions,12
nru,hold_slack_ns,0.005262
nru,max_delays_ns,9.259
nru,period_ns,9.259
nru,power_mw,260.765
nru,setup_slack_ns,-0.72991
nru,synth_cells,73955
nru,timed_endpoints,153072
nru,wire_length_um,6.66244e+06
