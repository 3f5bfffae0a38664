name,figure,value
trg_tile,bench_channel_samples_per_cycle,16
trg_tile,bench_interpolated_per_threshold_cycle,6
trg_tile,cell_area_um2,412453
trg_tile,core_area_um2,595138
trg_tile,die_area_um2,608580
trg_tile,excepted_endpoints,0
trg_tile,exceptions,5
trg_tile,hold_slack_ns,0.046011
trg_tile,period_ns,6.666
trg_tile,power_mw,37.4541
trg_tile,setup_slack_ns,0.075813
trg_tile,synth_cells,19281
trg_tile,timed_endpoints,17264
trg_tile,wire_length_um,1.18138e+06
trg_top,bench_channel_samples_per_cycle,16
trg_top,bench_interpolated_per_threshold_cycle,6
trg_top,bench_trigger_latency_cycles,20
trg_top,cell_area_um2,868134
trg_top,core_area_um2,7.33634e+06
trg_top,die_area_um2,7.41523e+06
trg_top,excepted_endpoints,2586
trg_top,exceptions,27
trg_top,hold_slack_ns,0.051922
trg_top,max_delays_ns,39.666
trg_top,multicycles,3
trg_top,period_ns,6.666
trg_top,power_mw,329.699
trg_top,setup_slack_ns,0.560538
trg_top,synth_cells,27225
trg_top,timed_endpoints,47888
trg_top,wire_length_um,4.34197e+06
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
