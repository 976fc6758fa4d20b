name,figure,value
tce,bench_compress_blocks_per_cycle,0.999
tce,bench_expand_blocks_per_cycle,0.9624
tce,bench_expand_bytes_per_block,21.0156
tce,bench_fetch_bytes_per_cycle,30.6732
tce,bench_fp8_mixed_blocks_per_cycle,0.7871
tce,bench_hit_address_cycles,7
tce,bench_read_tags,32
tce,bench_reorder_fetch_bytes_per_cycle,11.6056
tce,bench_short_expand_blocks_per_cycle,0.0695
tce,bench_spread_fetch_bytes_per_cycle,12.9096
tce,cell_area_um2,13292.4
tce,core_area_um2,36996.8
tce,die_area_um2,38691.5
tce,excepted_endpoints,8
tce,exceptions,8
tce,expand_share_of_target,1.01305
tce,fetch_share_of_bound,0.958538
tce,hold_slack_ns,0.006638
tce,max_delays_ns,2.823
tce,period_ns,0.941
tce,power_mw,70.6049
tce,setup_slack_ns,0.035895
tce,synth_cells,74384
tce,timed_endpoints,75362
tce,wire_length_um,644367
