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
