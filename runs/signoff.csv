name,figure,value
kyanite_vaf,bench_crossing_varyings_per_clk_shd,5.168
kyanite_vaf,bench_deferred_latency_clk_mem,16.11
kyanite_vaf,bench_hit_latency_cycles,13
kyanite_vaf,bench_miss_bytes_per_clk_mem,14.22
kyanite_vaf,bench_positions_per_clk_mem,2
kyanite_vaf,bench_pow2_hit_rate,0.922
kyanite_vaf,bench_varyings_per_clk_shd,8
kyanite_vaf,cell_area_um2,16927.4
kyanite_vaf,core_area_um2,138956
kyanite_vaf,die_area_um2,140670
kyanite_vaf,excepted_endpoints,36
kyanite_vaf,exceptions,6
kyanite_vaf,hold_slack_ns,0.013072
kyanite_vaf,max_delays_ns,0.714
kyanite_vaf,period_ns,0.714
kyanite_vaf,power_mw,440.575
kyanite_vaf,setup_slack_ns,0.0196
kyanite_vaf,synth_cells,57920
kyanite_vaf,timed_endpoints,82086
kyanite_vaf,wire_length_um,1.48382e+06
kyanite_vaf_slice,bench_crossing_varyings_per_clk_shd,5.168
kyanite_vaf_slice,bench_deferred_latency_clk_mem,16.11
kyanite_vaf_slice,bench_hit_latency_cycles,13
kyanite_vaf_slice,bench_miss_bytes_per_clk_mem,14.22
kyanite_vaf_slice,bench_positions_per_clk_mem,2
kyanite_vaf_slice,bench_pow2_hit_rate,0.922
kyanite_vaf_slice,bench_varyings_per_clk_shd,8
kyanite_vaf_slice,cell_area_um2,3705.19
kyanite_vaf_slice,core_area_um2,9660.53
kyanite_vaf_slice,die_area_um2,10097.2
kyanite_vaf_slice,excepted_endpoints,76
kyanite_vaf_slice,exceptions,10
kyanite_vaf_slice,hold_slack_ns,0.012047
kyanite_vaf_slice,max_delays_ns,0.714
kyanite_vaf_slice,period_ns,0.714
kyanite_vaf_slice,power_mw,51.2184
kyanite_vaf_slice,setup_slack_ns,0.013144
kyanite_vaf_slice,synth_cells,16719
kyanite_vaf_slice,timed_endpoints,20422
kyanite_vaf_slice,wire_length_um,159253
