name,figure,value
omsk_kvg,bench_bound_stream_cycles,32871
omsk_kvg,bench_interleave_stream_cycles,32873
omsk_kvg,bench_lanes,16
omsk_kvg,bench_short_cycles_per_token,12
omsk_kvg,bench_short_cycles_per_token_x100,1231
omsk_kvg,bench_skew_stream_cycles,33489
omsk_kvg,bench_stream_cycles,32833
omsk_kvg,cell_area_um2,13415.2
omsk_kvg,core_area_um2,48224.6
omsk_kvg,die_area_um2,49204.6
omsk_kvg,excepted_endpoints,6297
omsk_kvg,exceptions,9
omsk_kvg,hold_slack_ns,0.002001
omsk_kvg,max_delays_ns,10.943
omsk_kvg,period_ns,0.943
omsk_kvg,power_mw,117.505
omsk_kvg,setup_slack_ns,0.024649
omsk_kvg,stream_overhead_cycles,65
omsk_kvg,synth_cells,87699
omsk_kvg,timed_endpoints,68590
omsk_kvg,wire_length_um,842857
omsk_kvg_x32,bench_bound_stream_cycles,16548
omsk_kvg_x32,bench_interleave_stream_cycles,17024
omsk_kvg_x32,bench_lanes,32
omsk_kvg_x32,bench_short_cycles_per_token,10
omsk_kvg_x32,bench_short_cycles_per_token_x100,1016
omsk_kvg_x32,bench_skew_stream_cycles,17168
omsk_kvg_x32,bench_stream_cycles,16644
omsk_kvg_x32,cell_area_um2,15137.4
omsk_kvg_x32,core_area_um2,51406.7
omsk_kvg_x32,die_area_um2,52418.3
omsk_kvg_x32,excepted_endpoints,6319
omsk_kvg_x32,exceptions,9
omsk_kvg_x32,hold_slack_ns,0.002416
omsk_kvg_x32,interleave_overhead_cycles,640
omsk_kvg_x32,lanes,32
omsk_kvg_x32,max_delays_ns,10.943
omsk_kvg_x32,period_ns,0.943
omsk_kvg_x32,power_mw,123.317
omsk_kvg_x32,setup_slack_ns,9.4e-05
omsk_kvg_x32,stream_overhead_cycles,260
omsk_kvg_x32,synth_cells,99054
omsk_kvg_x32,timed_endpoints,75213
omsk_kvg_x32,wire_length_um,938825
