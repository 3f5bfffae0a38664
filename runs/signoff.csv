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
trg_top,cell_area_um2,821241
trg_top,core_area_um2,7.24813e+06
trg_top,die_area_um2,7.32677e+06
trg_top,excepted_endpoints,2422
trg_top,exceptions,22
trg_top,hold_slack_ns,0.064462
trg_top,max_delays_ns,19.666
trg_top,multicycles,3
trg_top,period_ns,6.666
trg_top,power_mw,328.118
trg_top,setup_slack_ns,0.59411
trg_top,synth_cells,25024
trg_top,timed_endpoints,43132
trg_top,wire_length_um,3.95209e+06
