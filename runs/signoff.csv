name,figure,value
psb_channel,bench_cycles,2866
psb_channel,bench_idle_read_beats_per_kcycle,543
psb_channel,bench_read_beats_per_kcycle,975
psb_channel,bench_replay_beats_per_kcycle,800
psb_channel,bench_stream_first_ns,245
psb_channel,bench_stream_last_ns,2806
psb_channel,cell_area_um2,4388.48
psb_channel,core_area_um2,5572.48
psb_channel,die_area_um2,5658.21
psb_channel,excepted_endpoints,2004
psb_channel,exceptions,15
psb_channel,hold_slack_ns,0.004157
psb_channel,max_delays_ns,1
psb_channel,multicycles,-1
psb_channel,period_ns,1
psb_channel,power_mw,7.37571
psb_channel,setup_slack_ns,0.020946
psb_channel,synth_cells,16485
psb_channel,timed_endpoints,35762
psb_channel,wire_length_um,113553
psb_top,bench_cycles,2866
psb_top,bench_idle_read_beats_per_kcycle,543
psb_top,bench_read_beats_per_kcycle,975
psb_top,bench_replay_beats_per_kcycle,800
psb_top,bench_stream_first_ns,245
psb_top,bench_stream_last_ns,2806
psb_top,cell_area_um2,10921.3
psb_top,core_area_um2,304525
psb_top,die_area_um2,308518
psb_top,excepted_endpoints,9970
psb_top,exceptions,11
psb_top,hold_slack_ns,0.00595
psb_top,max_delays_ns,11
psb_top,multicycles,-1
psb_top,period_ns,1
psb_top,power_mw,203.657
psb_top,setup_slack_ns,0.009938
psb_top,synth_cells,36700
psb_top,timed_endpoints,83202
psb_top,wire_length_um,1.75645e+06
