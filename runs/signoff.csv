name,figure,value
trg_tile,bench_channel_samples_per_cycle,16
trg_tile,bench_interpolated_per_threshold_cycle,8
trg_tile,cell_area_um2,452945
trg_tile,core_area_um2,632979
trg_tile,die_area_um2,646834
trg_tile,excepted_endpoints,0
trg_tile,exceptions,5
trg_tile,hold_slack_ns,0.069984
trg_tile,period_ns,6.666
trg_tile,power_mw,39.9269
trg_tile,setup_slack_ns,0.048405
trg_tile,synth_cells,21586
trg_tile,timed_endpoints,18724
trg_tile,wire_length_um,1.36235e+06
trg_top,bench_channel_samples_per_cycle,16
trg_top,bench_interpolated_per_threshold_cycle,8
trg_top,bench_trigger_latency_cycles,20
trg_top,cell_area_um2,819276
trg_top,core_area_um2,7.39515e+06
trg_top,die_area_um2,7.47419e+06
trg_top,excepted_endpoints,2416
trg_top,exceptions,22
trg_top,hold_slack_ns,0.043502
trg_top,max_delays_ns,19.666
trg_top,multicycles,3
trg_top,period_ns,6.666
trg_top,power_mw,337.33
trg_top,setup_slack_ns,0.369978
trg_top,synth_cells,24890
trg_top,timed_endpoints,43123
trg_top,wire_length_um,4.05408e+06
