name,figure,value
pianola_gse,bench_hit_cycles_per_tuple,1
pianola_gse,bench_hit_latency_cycles,5
pianola_gse,bench_hit_tlast_cycles_per_tuple,1
pianola_gse,bench_miss_cycles_per_line,1.796
pianola_gse,bench_miss_fast_rx_cycles_per_line,1.803
pianola_gse,bench_miss_strided_cycles_per_line,1.798
pianola_gse,bench_miss_tlast_cycles_per_line,1.796
pianola_gse,cell_area_um2,13016.9
pianola_gse,core_area_um2,49400.5
pianola_gse,die_area_um2,51367.7
pianola_gse,excepted_endpoints,14109
pianola_gse,exceptions,15
pianola_gse,hold_slack_ns,0.002638
pianola_gse,max_delays_ns,1
pianola_gse,multicycles,-1
pianola_gse,period_ns,1.25
pianola_gse,power_mw,134.431
pianola_gse,setup_slack_ns,0.008449
pianola_gse,standard_cell_power_mw,27.9855
pianola_gse,synth_cells,63800
pianola_gse,timed_endpoints,57679
pianola_gse,wire_length_um,1.15142e+06
pianola_gse-eco,bench_hit_cycles_per_tuple,1
pianola_gse-eco,bench_hit_latency_cycles,5
pianola_gse-eco,bench_hit_tlast_cycles_per_tuple,1
pianola_gse-eco,bench_miss_cycles_per_line,1.796
pianola_gse-eco,bench_miss_fast_rx_cycles_per_line,1.803
pianola_gse-eco,bench_miss_strided_cycles_per_line,1.798
pianola_gse-eco,bench_miss_tlast_cycles_per_line,1.796
pianola_gse-eco,cell_area_um2,13016.9
pianola_gse-eco,core_area_um2,49400.5
pianola_gse-eco,die_area_um2,51367.7
pianola_gse-eco,excepted_endpoints,14109
pianola_gse-eco,exceptions,15
pianola_gse-eco,hold_slack_ns,0.002638
pianola_gse-eco,max_delays_ns,1
pianola_gse-eco,multicycles,-1
pianola_gse-eco,period_ns,1.25
pianola_gse-eco,power_mw,134.421
pianola_gse-eco,setup_slack_ns,0.008449
pianola_gse-eco,standard_cell_power_mw,27.9762
pianola_gse-eco,synth_cells,63954
pianola_gse-eco,timed_endpoints,57681
pianola_gse-eco,wire_length_um,1.15268e+06
pianola_gse_1g,bench_hit_cycles_per_tuple,1
pianola_gse_1g,bench_hit_latency_cycles,5
pianola_gse_1g,bench_hit_tlast_cycles_per_tuple,1
pianola_gse_1g,bench_miss_cycles_per_line,2.249
pianola_gse_1g,bench_miss_fast_rx_cycles_per_line,2.038
pianola_gse_1g,bench_miss_strided_cycles_per_line,2.247
pianola_gse_1g,bench_miss_tlast_cycles_per_line,2.244
pianola_gse_1g,cell_area_um2,12961.6
pianola_gse_1g,core_area_um2,49400.5
pianola_gse_1g,die_area_um2,51367.7
pianola_gse_1g,excepted_endpoints,13951
pianola_gse_1g,exceptions,15
pianola_gse_1g,hold_slack_ns,0.002096
pianola_gse_1g,max_delays_ns,1.938
pianola_gse_1g,multicycles,-1
pianola_gse_1g,period_ns,1
pianola_gse_1g,power_mw,160.229
pianola_gse_1g,setup_slack_ns,0.009465
pianola_gse_1g,synth_cells,62840
pianola_gse_1g,timed_endpoints,57424
pianola_gse_1g,wire_length_um,1.20059e+06
pianola_gse_w,bench_hit_cycles_per_tuple,1
pianola_gse_w,bench_hit_latency_cycles,5
pianola_gse_w,bench_hit_tlast_cycles_per_tuple,1
pianola_gse_w,bench_miss_cycles_per_line,2.249
pianola_gse_w,bench_miss_fast_rx_cycles_per_line,2.038
pianola_gse_w,bench_miss_strided_cycles_per_line,2.247
pianola_gse_w,bench_miss_tlast_cycles_per_line,2.244
pianola_gse_w,cell_area_um2,13005.1
pianola_gse_w,core_area_um2,49400.5
pianola_gse_w,die_area_um2,51367.7
pianola_gse_w,excepted_endpoints,13957
pianola_gse_w,exceptions,15
pianola_gse_w,hold_slack_ns,0.002506
pianola_gse_w,max_delays_ns,1.938
pianola_gse_w,multicycles,-1
pianola_gse_w,period_ns,1
pianola_gse_w,power_mw,146.695
pianola_gse_w,setup_slack_ns,0.008625
pianola_gse_w,synth_cells,63011
pianola_gse_w,timed_endpoints,57355
pianola_gse_w,wire_length_um,1.06921e+06
