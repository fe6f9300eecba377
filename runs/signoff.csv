name,figure,value
attn_tile,bench_cycles,876
attn_tile,bench_macs_per_cycle,7.89
attn_tile,cell_area_um2,3290.84
attn_tile,core_area_um2,4863.98
attn_tile,die_area_um2,4932.41
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.009115
attn_tile,period_ns,0.709
attn_tile,power_mw,8.83297
attn_tile,setup_slack_ns,0.0552
attn_tile,synth_cells,14590
attn_tile,timed_endpoints,21304
attn_tile,wire_length_um,128487
attn_tile_1500,bench_cycles,876
attn_tile_1500,bench_macs_per_cycle,7.89
attn_tile_1500,cell_area_um2,3290.84
attn_tile_1500,core_area_um2,4863.98
attn_tile_1500,die_area_um2,4932.41
attn_tile_1500,excepted_endpoints,0
attn_tile_1500,exceptions,2
attn_tile_1500,hold_slack_ns,0.009115
attn_tile_1500,period_ns,0.667
attn_tile_1500,power_mw,9.38413
attn_tile_1500,setup_slack_ns,0.025055
attn_tile_1500,synth_cells,14590
attn_tile_1500,timed_endpoints,21304
attn_tile_1500,wire_length_um,128487
daejeon_attn,bench_cycles,48499
daejeon_attn,bench_macs_per_cycle,128
daejeon_attn,cell_area_um2,15424.9
daejeon_attn,core_area_um2,53478.4
daejeon_attn,die_area_um2,142356
daejeon_attn,excepted_endpoints,4197
daejeon_attn,exceptions,19
daejeon_attn,hold_slack_ns,0.007725
daejeon_attn,max_delays_ns,5.709
daejeon_attn,period_ns,0.709
daejeon_attn,power_mw,223.658
daejeon_attn,setup_slack_ns,0.016105
daejeon_attn,synth_cells,63166
daejeon_attn,timed_endpoints,103481
daejeon_attn,wire_length_um,1.01522e+06
daejeon_attn_1500,bench_cycles,49024
daejeon_attn_1500,bench_macs_per_cycle,128
daejeon_attn_1500,cell_area_um2,15424.9
daejeon_attn_1500,core_area_um2,53478.4
daejeon_attn_1500,die_area_um2,142356
daejeon_attn_1500,excepted_endpoints,4197
daejeon_attn_1500,exceptions,19
daejeon_attn_1500,hold_slack_ns,0.007725
daejeon_attn_1500,max_delays_ns,5.667
daejeon_attn_1500,period_ns,0.667
daejeon_attn_1500,power_mw,234.159
daejeon_attn_1500,setup_slack_ns,0.001105
daejeon_attn_1500,synth_cells,63166
daejeon_attn_1500,timed_endpoints,103481
daejeon_attn_1500,wire_length_um,1.01522e+06
