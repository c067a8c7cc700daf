name,figure,value
kyanite_vaf,bench_crossing_varyings_per_clk_shd,5.172
kyanite_vaf,bench_deferred_latency_clk_mem,16.22
kyanite_vaf,bench_hit_latency_cycles,13
kyanite_vaf,bench_miss_bytes_per_clk_mem,26.95
kyanite_vaf,bench_positions_per_clk_mem,2
kyanite_vaf,bench_pow2_hit_rate,0.933
kyanite_vaf,bench_varyings_per_clk_shd,8
kyanite_vaf,cell_area_um2,17458.5
kyanite_vaf,core_area_um2,138899
kyanite_vaf,die_area_um2,140613
kyanite_vaf,excepted_endpoints,36
kyanite_vaf,exceptions,6
kyanite_vaf,hold_slack_ns,0.009197
kyanite_vaf,max_delays_ns,0.714
kyanite_vaf,period_ns,0.714
kyanite_vaf,power_mw,449.002
kyanite_vaf,setup_slack_ns,0.004167
kyanite_vaf,synth_cells,61131
kyanite_vaf,timed_endpoints,87260
kyanite_vaf,wire_length_um,1.55353e+06
kyanite_vaf_slice,bench_crossing_varyings_per_clk_shd,5.172
kyanite_vaf_slice,bench_deferred_latency_clk_mem,16.22
kyanite_vaf_slice,bench_hit_latency_cycles,13
kyanite_vaf_slice,bench_miss_bytes_per_clk_mem,26.95
kyanite_vaf_slice,bench_positions_per_clk_mem,2
kyanite_vaf_slice,bench_pow2_hit_rate,0.933
kyanite_vaf_slice,bench_varyings_per_clk_shd,8
kyanite_vaf_slice,cell_area_um2,4229.56
kyanite_vaf_slice,core_area_um2,10615.3
kyanite_vaf_slice,die_area_um2,11069.4
kyanite_vaf_slice,excepted_endpoints,76
kyanite_vaf_slice,exceptions,10
kyanite_vaf_slice,hold_slack_ns,0.010217
kyanite_vaf_slice,max_delays_ns,0.714
kyanite_vaf_slice,period_ns,0.714
kyanite_vaf_slice,power_mw,52.1547
kyanite_vaf_slice,setup_slack_ns,0.008721
kyanite_vaf_slice,synth_cells,19699
kyanite_vaf_slice,timed_endpoints,22708
kyanite_vaf_slice,wire_length_um,182475
