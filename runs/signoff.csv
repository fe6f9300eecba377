name,figure,value
attn_tile,bench_cycles,876
attn_tile,bench_macs_per_cycle,7.89
attn_tile,cell_area_um2,3236.95
attn_tile,core_area_um2,4863.98
attn_tile,die_area_um2,4932.41
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.010738
attn_tile,period_ns,0.709
attn_tile,power_mw,8.54074
attn_tile,setup_slack_ns,0.03068
attn_tile,synth_cells,14465
attn_tile,timed_endpoints,21304
attn_tile,wire_length_um,127605
daejeon_attn,bench_cycles,48499
daejeon_attn,bench_macs_per_cycle,128
daejeon_attn,cell_area_um2,14968.5
daejeon_attn,core_area_um2,53478.4
daejeon_attn,die_area_um2,142356
daejeon_attn,excepted_endpoints,4132
daejeon_attn,exceptions,18
daejeon_attn,hold_slack_ns,0.000909
daejeon_attn,max_delays_ns,5.709
daejeon_attn,period_ns,0.709
daejeon_attn,power_mw,218.661
daejeon_attn,setup_slack_ns,0
daejeon_attn,synth_cells,61379
daejeon_attn,timed_endpoints,101154
daejeon_attn,wire_length_um,1.0039e+06
daejeon_attn_span,bench_cycles,48499
daejeon_attn_span,bench_macs_per_cycle,128
daejeon_attn_span,cell_area_um2,15393.3
daejeon_attn_span,core_area_um2,53478.4
daejeon_attn_span,die_area_um2,142356
daejeon_attn_span,excepted_endpoints,4180
daejeon_attn_span,exceptions,18
daejeon_attn_span,hold_slack_ns,0.002371
daejeon_attn_span,max_delays_ns,5.709
daejeon_attn_span,period_ns,0.709
daejeon_attn_span,power_mw,220.653
daejeon_attn_span,setup_slack_ns,0
daejeon_attn_span,synth_cells,64874
daejeon_attn_span,timed_endpoints,103466
daejeon_attn_span,wire_length_um,1.04028e+06
