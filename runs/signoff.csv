name,figure,value
pianola_gse,bench_hit_cycles_per_tuple,1
pianola_gse,bench_hit_latency_cycles,5
pianola_gse,bench_hit_tlast_cycles_per_tuple,1
pianola_gse,bench_miss_cycles_per_line,1.799
pianola_gse,bench_miss_fast_rx_cycles_per_line,1.812
pianola_gse,bench_miss_strided_cycles_per_line,1.799
pianola_gse,bench_miss_tlast_cycles_per_line,1.798
pianola_gse,cell_area_um2,12974.8
pianola_gse,core_area_um2,49400.5
pianola_gse,die_area_um2,51367.7
pianola_gse,excepted_endpoints,14109
pianola_gse,exceptions,15
pianola_gse,hold_slack_ns,0.002904
pianola_gse,max_delays_ns,1
pianola_gse,multicycles,-1
pianola_gse,period_ns,1.25
pianola_gse,power_mw,139.386
pianola_gse,setup_slack_ns,0.009138
pianola_gse,synth_cells,65138
pianola_gse,timed_endpoints,57195
pianola_gse,wire_length_um,1.17649e+06
pianola_gse-eco,bench_hit_cycles_per_tuple,1
pianola_gse-eco,bench_hit_latency_cycles,5
pianola_gse-eco,bench_hit_tlast_cycles_per_tuple,1
pianola_gse-eco,bench_miss_cycles_per_line,1.796
pianola_gse-eco,bench_miss_fast_rx_cycles_per_line,1.803
pianola_gse-eco,bench_miss_strided_cycles_per_line,1.798
pianola_gse-eco,bench_miss_tlast_cycles_per_line,1.796
pianola_gse-eco,cell_area_um2,13008.6
pianola_gse-eco,core_area_um2,49400.5
pianola_gse-eco,die_area_um2,51367.7
pianola_gse-eco,excepted_endpoints,14109
pianola_gse-eco,exceptions,15
pianola_gse-eco,hold_slack_ns,0.000321
pianola_gse-eco,max_delays_ns,1
pianola_gse-eco,multicycles,-1
pianola_gse-eco,period_ns,1.25
pianola_gse-eco,power_mw,139.312
pianola_gse-eco,setup_slack_ns,0.009143
pianola_gse-eco,synth_cells,65266
pianola_gse-eco,timed_endpoints,57303
pianola_gse-eco,wire_length_um,1.17907e+06
