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
