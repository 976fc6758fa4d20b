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
tce,die_aspect_ratio,1.29173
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
tce_fast,bench_compress_blocks_per_cycle,0.999
tce_fast,bench_expand_blocks_per_cycle,0.9913
tce_fast,bench_expand_bytes_per_block,21.0156
tce_fast,bench_fetch_bytes_per_cycle,30.297
tce_fast,bench_fp8_mixed_blocks_per_cycle,0.7871
tce_fast,bench_hit_address_cycles,7
tce_fast,bench_read_tags,32
tce_fast,bench_reorder_fetch_bytes_per_cycle,12.5863
tce_fast,bench_short_expand_blocks_per_cycle,0.4114
tce_fast,bench_spread_fetch_bytes_per_cycle,14.9399
tce_fast,cell_area_um2,16385.9
tce_fast,core_area_um2,36996.8
tce_fast,die_area_um2,38691.5
tce_fast,die_aspect_ratio,1.29173
tce_fast,excepted_endpoints,8
tce_fast,exceptions,8
tce_fast,expand_share_of_target,1.04347
tce_fast,fetch_share_of_bound,0.946781
tce_fast,hold_slack_ns,0.007453
tce_fast,max_delays_ns,2.499
tce_fast,period_ns,0.833
tce_fast,power_mw,81.1886
tce_fast,setup_slack_ns,0.019088
tce_fast,synth_cells,84094
tce_fast,timed_endpoints,96764
tce_fast,wire_length_um,765347
tce_fast_fixed,bench_compress_blocks_per_cycle,0.9993
tce_fast_fixed,bench_expand_blocks_per_cycle,0.9913
tce_fast_fixed,bench_expand_bytes_per_block,21.0156
tce_fast_fixed,bench_fetch_bytes_per_cycle,30.297
tce_fast_fixed,bench_fp8_mixed_blocks_per_cycle,0.7871
tce_fast_fixed,bench_hit_address_cycles,7
tce_fast_fixed,bench_read_tags,32
tce_fast_fixed,bench_reorder_fetch_bytes_per_cycle,13.6935
tce_fast_fixed,bench_short_expand_blocks_per_cycle,0.4114
tce_fast_fixed,bench_spread_fetch_bytes_per_cycle,14.9399
tce_fast_fixed,cell_area_um2,16483.5
tce_fast_fixed,core_area_um2,36996.8
tce_fast_fixed,die_area_um2,38691.5
tce_fast_fixed,die_aspect_ratio,1.29173
tce_fast_fixed,excepted_endpoints,8
tce_fast_fixed,exceptions,8
tce_fast_fixed,expand_share_of_target,1.04347
tce_fast_fixed,fetch_share_of_bound,0.946781
tce_fast_fixed,hold_slack_ns,0.004874
tce_fast_fixed,max_delays_ns,2.499
tce_fast_fixed,period_ns,0.833
tce_fast_fixed,power_mw,81.205
tce_fast_fixed,setup_slack_ns,0.018732
tce_fast_fixed,synth_cells,86537
tce_fast_fixed,timed_endpoints,97180
tce_fast_fixed,wire_length_um,761391
tce_fixed,bench_compress_blocks_per_cycle,0.9993
tce_fixed,bench_expand_blocks_per_cycle,0.9872
tce_fixed,bench_expand_bytes_per_block,21.0156
tce_fixed,bench_fetch_bytes_per_cycle,30.662
tce_fixed,bench_fp8_mixed_blocks_per_cycle,0.7871
tce_fixed,bench_hit_address_cycles,7
tce_fixed,bench_read_tags,32
tce_fixed,bench_reorder_fetch_bytes_per_cycle,12.993
tce_fixed,bench_short_expand_blocks_per_cycle,0.4616
tce_fixed,bench_spread_fetch_bytes_per_cycle,12.6789
tce_fixed,cell_area_um2,15687.5
tce_fixed,core_area_um2,36996.8
tce_fixed,die_area_um2,38691.5
tce_fixed,die_aspect_ratio,1.29173
tce_fixed,excepted_endpoints,8
tce_fixed,exceptions,8
tce_fixed,expand_share_of_target,1.03916
tce_fixed,fetch_share_of_bound,0.958187
tce_fixed,hold_slack_ns,0.00945
tce_fixed,max_delays_ns,2.823
tce_fixed,period_ns,0.941
tce_fixed,power_mw,71.9407
tce_fixed,setup_slack_ns,0.034594
tce_fixed,synth_cells,83254
tce_fixed,timed_endpoints,88740
tce_fixed,wire_length_um,745297
tce_metal_fix,bench_compress_blocks_per_cycle,0.999
tce_metal_fix,bench_expand_blocks_per_cycle,0.9872
tce_metal_fix,bench_expand_bytes_per_block,21.0156
tce_metal_fix,bench_fetch_bytes_per_cycle,30.662
tce_metal_fix,bench_fp8_mixed_blocks_per_cycle,0.7871
tce_metal_fix,bench_hit_address_cycles,7
tce_metal_fix,bench_read_tags,32
tce_metal_fix,bench_reorder_fetch_bytes_per_cycle,12.7459
tce_metal_fix,bench_short_expand_blocks_per_cycle,0.4616
tce_metal_fix,bench_spread_fetch_bytes_per_cycle,12.6789
tce_metal_fix,cell_area_um2,15665.5
tce_metal_fix,core_area_um2,36996.8
tce_metal_fix,die_area_um2,38691.5
tce_metal_fix,die_aspect_ratio,1.29173
tce_metal_fix,excepted_endpoints,8
tce_metal_fix,exceptions,8
tce_metal_fix,expand_share_of_target,1.03916
tce_metal_fix,fetch_share_of_bound,0.958187
tce_metal_fix,hold_slack_ns,0.009529
tce_metal_fix,max_delays_ns,2.823
tce_metal_fix,period_ns,0.941
tce_metal_fix,power_mw,72.2391
tce_metal_fix,setup_slack_ns,0.040635
tce_metal_fix,synth_cells,81947
tce_metal_fix,timed_endpoints,88324
tce_metal_fix,wire_length_um,752054
tce_overlap,bench_compress_blocks_per_cycle,0.999
tce_overlap,bench_expand_blocks_per_cycle,0.9872
tce_overlap,bench_expand_bytes_per_block,21.0156
tce_overlap,bench_fetch_bytes_per_cycle,30.662
tce_overlap,bench_fp8_mixed_blocks_per_cycle,0.7871
tce_overlap,bench_hit_address_cycles,7
tce_overlap,bench_read_tags,32
tce_overlap,bench_reorder_fetch_bytes_per_cycle,12.7459
tce_overlap,bench_short_expand_blocks_per_cycle,0.4616
tce_overlap,bench_spread_fetch_bytes_per_cycle,12.6789
tce_overlap,cell_area_um2,15348.2
tce_overlap,core_area_um2,36996.8
tce_overlap,die_area_um2,38691.5
tce_overlap,die_aspect_ratio,1.29173
tce_overlap,excepted_endpoints,8
tce_overlap,exceptions,8
tce_overlap,expand_share_of_target,1.03916
tce_overlap,fetch_share_of_bound,0.958187
tce_overlap,hold_slack_ns,0.008763
tce_overlap,max_delays_ns,2.823
tce_overlap,period_ns,0.941
tce_overlap,power_mw,71.5951
tce_overlap,setup_slack_ns,0.034443
tce_overlap,synth_cells,82758
tce_overlap,timed_endpoints,88324
tce_overlap,wire_length_um,754544
tce_spares,bench_compress_blocks_per_cycle,0.999
tce_spares,bench_expand_blocks_per_cycle,0.9872
tce_spares,bench_expand_bytes_per_block,21.0156
tce_spares,bench_fetch_bytes_per_cycle,30.662
tce_spares,bench_fp8_mixed_blocks_per_cycle,0.7871
tce_spares,bench_hit_address_cycles,7
tce_spares,bench_read_tags,32
tce_spares,bench_reorder_fetch_bytes_per_cycle,12.7459
tce_spares,bench_short_expand_blocks_per_cycle,0.4616
tce_spares,bench_spread_fetch_bytes_per_cycle,12.6789
tce_spares,cell_area_um2,15665.5
tce_spares,core_area_um2,36996.8
tce_spares,die_area_um2,38691.5
tce_spares,die_aspect_ratio,1.29173
tce_spares,excepted_endpoints,8
tce_spares,exceptions,8
tce_spares,expand_share_of_target,1.03916
tce_spares,fetch_share_of_bound,0.958187
tce_spares,hold_slack_ns,0.009529
tce_spares,max_delays_ns,2.823
tce_spares,period_ns,0.941
tce_spares,power_mw,72.2375
tce_spares,setup_slack_ns,0.045569
tce_spares,synth_cells,82758
tce_spares,timed_endpoints,88324
tce_spares,wire_length_um,751875
tce_zm,bench_compress_blocks_per_cycle,0.999
tce_zm,bench_expand_blocks_per_cycle,0.9631
tce_zm,bench_expand_bytes_per_block,21.0078
tce_zm,bench_fetch_bytes_per_cycle,30.6732
tce_zm,bench_fp8_mixed_blocks_per_cycle,0.7882
tce_zm,bench_hit_address_cycles,7
tce_zm,bench_read_tags,32
tce_zm,bench_reorder_fetch_bytes_per_cycle,10.9991
tce_zm,bench_short_expand_blocks_per_cycle,0.0714
tce_zm,bench_spread_fetch_bytes_per_cycle,13.1004
tce_zm,cell_area_um2,14283.4
tce_zm,core_area_um2,36996.8
tce_zm,die_area_um2,38691.5
tce_zm,die_aspect_ratio,1.29173
tce_zm,excepted_endpoints,8
tce_zm,exceptions,8
tce_zm,expand_share_of_target,1.01379
tce_zm,fetch_share_of_bound,0.958538
tce_zm,hold_slack_ns,0.00888
tce_zm,max_delays_ns,2.823
tce_zm,period_ns,0.941
tce_zm,power_mw,71.6253
tce_zm,setup_slack_ns,0.034007
tce_zm,synth_cells,80698
tce_zm,timed_endpoints,78430
tce_zm,wire_length_um,678192
tce_zm_fixed,bench_compress_blocks_per_cycle,0.9993
tce_zm_fixed,bench_expand_blocks_per_cycle,0.9783
tce_zm_fixed,bench_expand_bytes_per_block,21.0078
tce_zm_fixed,bench_fetch_bytes_per_cycle,30.662
tce_zm_fixed,bench_fp8_mixed_blocks_per_cycle,0.7882
tce_zm_fixed,bench_hit_address_cycles,7
tce_zm_fixed,bench_read_tags,32
tce_zm_fixed,bench_reorder_fetch_bytes_per_cycle,12.5457
tce_zm_fixed,bench_short_expand_blocks_per_cycle,0.4471
tce_zm_fixed,bench_spread_fetch_bytes_per_cycle,13.1219
tce_zm_fixed,cell_area_um2,16321
tce_zm_fixed,core_area_um2,36996.8
tce_zm_fixed,die_area_um2,38691.5
tce_zm_fixed,die_aspect_ratio,1.29173
tce_zm_fixed,excepted_endpoints,8
tce_zm_fixed,exceptions,8
tce_zm_fixed,expand_share_of_target,1.02979
tce_zm_fixed,fetch_share_of_bound,0.958187
tce_zm_fixed,hold_slack_ns,0.010086
tce_zm_fixed,max_delays_ns,2.823
tce_zm_fixed,period_ns,0.941
tce_zm_fixed,power_mw,72.5386
tce_zm_fixed,setup_slack_ns,0.02815
tce_zm_fixed,synth_cells,89425
tce_zm_fixed,timed_endpoints,91944
tce_zm_fixed,wire_length_um,792683
tce_zm_overlap,bench_compress_blocks_per_cycle,0.999
tce_zm_overlap,bench_expand_blocks_per_cycle,0.9783
tce_zm_overlap,bench_expand_bytes_per_block,21.0078
tce_zm_overlap,bench_fetch_bytes_per_cycle,30.662
tce_zm_overlap,bench_fp8_mixed_blocks_per_cycle,0.7882
tce_zm_overlap,bench_hit_address_cycles,7
tce_zm_overlap,bench_read_tags,32
tce_zm_overlap,bench_reorder_fetch_bytes_per_cycle,11.9048
tce_zm_overlap,bench_short_expand_blocks_per_cycle,0.4471
tce_zm_overlap,bench_spread_fetch_bytes_per_cycle,13.1219
tce_zm_overlap,cell_area_um2,16237.9
tce_zm_overlap,core_area_um2,36996.8
tce_zm_overlap,die_area_um2,38691.5
tce_zm_overlap,die_aspect_ratio,1.29173
tce_zm_overlap,excepted_endpoints,8
tce_zm_overlap,exceptions,8
tce_zm_overlap,expand_share_of_target,1.02979
tce_zm_overlap,fetch_share_of_bound,0.958187
tce_zm_overlap,hold_slack_ns,0.004871
tce_zm_overlap,max_delays_ns,2.823
tce_zm_overlap,period_ns,0.941
tce_zm_overlap,power_mw,72.6894
tce_zm_overlap,setup_slack_ns,0.045144
tce_zm_overlap,synth_cells,89200
tce_zm_overlap,timed_endpoints,91528
tce_zm_overlap,wire_length_um,779254
