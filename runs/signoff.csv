name,figure,value
beamish_tph,bench_line_rate_pct,99.98
beamish_tph,bench_request_latency_cycles,9
beamish_tph,cell_area_um2,9212.78
beamish_tph,core_area_um2,23376.4
beamish_tph,die_area_um2,24765.6
beamish_tph,excepted_endpoints,4714
beamish_tph,exceptions,18
beamish_tph,hold_slack_ns,0.013722
beamish_tph,max_delays_ns,1
beamish_tph,period_ns,1
beamish_tph,power_mw,88.0479
beamish_tph,setup_slack_ns,0.065308
beamish_tph,synth_cells,47966
beamish_tph,timed_endpoints,59734
beamish_tph,wire_length_um,495281
beamish_tph-eco,bench_line_rate_pct,99.98
beamish_tph-eco,bench_request_latency_cycles,9
beamish_tph-eco,cell_area_um2,9352.41
beamish_tph-eco,core_area_um2,23376.4
beamish_tph-eco,die_area_um2,24765.6
beamish_tph-eco,excepted_endpoints,4714
beamish_tph-eco,exceptions,18
beamish_tph-eco,hold_slack_ns,0.013317
beamish_tph-eco,max_delays_ns,1
beamish_tph-eco,period_ns,1
beamish_tph-eco,power_mw,88.5421
beamish_tph-eco,setup_slack_ns,0.051007
beamish_tph-eco,synth_cells,49402
beamish_tph-eco,timed_endpoints,59734
beamish_tph-eco,wire_length_um,497500
beamish_tph-meco,bench_line_rate_pct,99.98
beamish_tph-meco,bench_line_rate_stash_disabled_pct,100
beamish_tph-meco,bench_request_latency_cycles,9
beamish_tph-meco,bench_request_latency_stash_disabled_cycles,9
beamish_tph-meco,cell_area_um2,9352.41
beamish_tph-meco,core_area_um2,23376.4
beamish_tph-meco,die_area_um2,24765.6
beamish_tph-meco,excepted_endpoints,4718
beamish_tph-meco,exceptions,18
beamish_tph-meco,hold_slack_ns,0.01333
beamish_tph-meco,max_delays_ns,1
beamish_tph-meco,period_ns,1
beamish_tph-meco,power_mw,89.2908
beamish_tph-meco,setup_slack_ns,0.051349
beamish_tph-meco,synth_cells,49311
beamish_tph-meco,timed_endpoints,59737
beamish_tph-meco,wire_length_um,497743
beamish_tph_1g2,bench_line_rate_pct,99.98
beamish_tph_1g2,bench_line_rate_stash_disabled_pct,100.02
beamish_tph_1g2,bench_request_latency_cycles,9
beamish_tph_1g2,bench_request_latency_stash_disabled_cycles,9
beamish_tph_1g2,cell_area_um2,9142.23
beamish_tph_1g2,core_area_um2,23376.4
beamish_tph_1g2,die_area_um2,24765.6
beamish_tph_1g2,excepted_endpoints,4718
beamish_tph_1g2,exceptions,18
beamish_tph_1g2,hold_slack_ns,0.007922
beamish_tph_1g2,max_delays_ns,0.833
beamish_tph_1g2,period_ns,0.833
beamish_tph_1g2,power_mw,106.867
beamish_tph_1g2,setup_slack_ns,0.012048
beamish_tph_1g2,synth_cells,49868
beamish_tph_1g2,timed_endpoints,59738
beamish_tph_1g2,wire_length_um,502872
beamish_tph_compact,bench_line_rate_pct,99.98
beamish_tph_compact,bench_line_rate_stash_disabled_pct,100
beamish_tph_compact,bench_request_latency_cycles,9
beamish_tph_compact,bench_request_latency_stash_disabled_cycles,9
beamish_tph_compact,cell_area_um2,9157.93
beamish_tph_compact,core_area_um2,19481.8
beamish_tph_compact,die_area_um2,20752
beamish_tph_compact,excepted_endpoints,4720
beamish_tph_compact,exceptions,18
beamish_tph_compact,hold_slack_ns,0.012808
beamish_tph_compact,max_delays_ns,1
beamish_tph_compact,period_ns,1
beamish_tph_compact,power_mw,62.6457
beamish_tph_compact,setup_slack_ns,0.053101
beamish_tph_compact,synth_cells,47297
beamish_tph_compact,timed_endpoints,59809
beamish_tph_compact,wire_length_um,469447
beamish_tph_lp,bench_line_rate_pct,99.98
beamish_tph_lp,bench_line_rate_stash_disabled_pct,100
beamish_tph_lp,bench_request_latency_cycles,9
beamish_tph_lp,bench_request_latency_stash_disabled_cycles,9
beamish_tph_lp,cell_area_um2,9162.68
beamish_tph_lp,core_area_um2,23376.4
beamish_tph_lp,die_area_um2,24765.6
beamish_tph_lp,excepted_endpoints,4716
beamish_tph_lp,exceptions,18
beamish_tph_lp,hold_slack_ns,0.008179
beamish_tph_lp,max_delays_ns,1
beamish_tph_lp,period_ns,1
beamish_tph_lp,power_mw,62.763
beamish_tph_lp,setup_slack_ns,0.047485
beamish_tph_lp,synth_cells,47444
beamish_tph_lp,timed_endpoints,59801
beamish_tph_lp,wire_length_um,493864
