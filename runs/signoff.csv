name,figure,value
psb_channel,bench_cycles,2866
psb_channel,bench_idle_read_beats_per_kcycle,543
psb_channel,bench_read_beats_per_kcycle,975
psb_channel,bench_replay_beats_per_kcycle,800
psb_channel,bench_stream_first_ns,245
psb_channel,bench_stream_last_ns,2806
psb_channel,cell_area_um2,4179.02
psb_channel,core_area_um2,5467.53
psb_channel,die_area_um2,5638
psb_channel,excepted_endpoints,2170
psb_channel,exceptions,15
psb_channel,hold_slack_ns,0.005082
psb_channel,max_delays_ns,1
psb_channel,multicycles,-1
psb_channel,period_ns,1
psb_channel,power_mw,6.4896
psb_channel,setup_slack_ns,0.020786
psb_channel,synth_cells,15736
psb_channel,timed_endpoints,34274
psb_channel,wire_length_um,121591
psb_top,bench_cycles,2866
psb_top,bench_idle_read_beats_per_kcycle,543
psb_top,bench_read_beats_per_kcycle,975
psb_top,bench_replay_beats_per_kcycle,800
psb_top,bench_stream_first_ns,245
psb_top,bench_stream_last_ns,2806
psb_top,cell_area_um2,10834.7
psb_top,core_area_um2,304525
psb_top,die_area_um2,308518
psb_top,excepted_endpoints,5298
psb_top,exceptions,9
psb_top,hold_slack_ns,-0.124308
psb_top,max_delays_ns,1
psb_top,multicycles,-1
psb_top,period_ns,1
psb_top,power_mw,192.914
psb_top,setup_slack_ns,-0.046804
psb_top,synth_cells,36412
psb_top,timed_endpoints,82952
psb_top,wire_length_um,1.79575e+06
