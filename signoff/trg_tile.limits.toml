# Bronzewing-TRG channel tile: limits from the block specification

kind = "block"
kit = "ihp-sg13g2"
cells = 44000                      # ceiling: twice the tile estimate of 22,000 cells at N = 6

[limits]
ir_drop_pct = 1.5                  # the tile's share of the 3% static drop per rail

[routing]
top_layer = "Metal4"               # tile signals on Metal1 to Metal4
top_supply_layer = "Metal5"        # tile straps on Metal5

[[timing.clock]]
name = "clk_acq"
modes = ["func"]
period_ns = 6.666                  # 150 MHz acquisition clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "bench_channel_samples_per_cycle"
min = 16                           # 16 samples per channel every cycle, no stalls

[[goal]]
figure = "bench_interpolated_per_threshold_cycle"
min = 3                            # N interpolated crossings per threshold per cycle, N from 3 to 8

[[goal]]
figure = "die_area_um2"
max = 620000                       # tile outline at the 68% utilization with N = 6: about 410,000 um2 of cells over a 602,000 um2 core
