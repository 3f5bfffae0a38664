name,figure,value
trg_tile,bench_channel_samples_per_cycle,16
trg_tile,bench_interpolated_per_threshold_cycle,6
trg_tile,cell_area_um2,399228
trg_tile,core_area_um2,581377
trg_tile,die_area_um2,594670
trg_tile,excepted_endpoints,0
trg_tile,exceptions,5
trg_tile,hold_slack_ns,0.065441
trg_tile,period_ns,6.666
trg_tile,power_mw,36.5762
trg_tile,setup_slack_ns,0.161571
trg_tile,synth_cells,19281
trg_tile,timed_endpoints,17264
trg_tile,wire_length_um,1.27056e+06
trg_top,bench_channel_samples_per_cycle,16
trg_top,bench_interpolated_per_threshold_cycle,6
trg_top,bench_trigger_latency_cycles,20
trg_top,cell_area_um2,875306
trg_top,core_area_um2,7.26283e+06
trg_top,die_area_um2,7.34152e+06
trg_top,excepted_endpoints,2586
trg_top,exceptions,27
trg_top,hold_slack_ns,0.075203
trg_top,max_delays_ns,39.666
trg_top,multicycles,3
trg_top,period_ns,6.666
trg_top,power_mw,328.219
trg_top,setup_slack_ns,0.834151
trg_top,synth_cells,27432
trg_top,timed_endpoints,48590
trg_top,wire_length_um,4.46956e+06
trg_top_holdoff,bench_channel_samples_per_cycle,16
trg_top_holdoff,bench_interpolated_per_threshold_cycle,6
trg_top_holdoff,bench_trigger_latency_cycles,20
trg_top_holdoff,cell_area_um2,882063
trg_top_holdoff,core_area_um2,7.33634e+06
trg_top_holdoff,die_area_um2,7.41523e+06
trg_top_holdoff,excepted_endpoints,2586
trg_top_holdoff,exceptions,27
trg_top_holdoff,hold_slack_ns,0.043907
trg_top_holdoff,max_delays_ns,39.666
trg_top_holdoff,multicycles,3
trg_top_holdoff,period_ns,6.666
trg_top_holdoff,power_mw,329.942
trg_top_holdoff,setup_slack_ns,0.163653
trg_top_holdoff,synth_cells,27494
trg_top_holdoff,timed_endpoints,48590
trg_top_holdoff,wire_length_um,4.40656e+06
