name,figure,value
pianola_gse,bench_hit_cycles_per_tuple,1
pianola_gse,bench_hit_latency_cycles,5
pianola_gse,bench_hit_tlast_cycles_per_tuple,1
pianola_gse,bench_miss_cycles_per_line,1.799
pianola_gse,bench_miss_fast_rx_cycles_per_line,1.812
pianola_gse,bench_miss_strided_cycles_per_line,1.799
pianola_gse,bench_miss_tlast_cycles_per_line,1.938
pianola_gse,cell_area_um2,14038.5
pianola_gse,core_area_um2,46392.4
pianola_gse,die_area_um2,48299.5
pianola_gse,excepted_endpoints,14109
pianola_gse,exceptions,15
pianola_gse,hold_slack_ns,-0.038369
pianola_gse,max_delays_ns,1
pianola_gse,multicycles,-1
pianola_gse,period_ns,1.25
pianola_gse,power_mw,150.557
pianola_gse,setup_slack_ns,-0.083024
pianola_gse,synth_cells,72638
pianola_gse,timed_endpoints,56873
pianola_gse,wire_length_um,1.06941e+06
