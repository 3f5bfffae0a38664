# Bronzewing-TRG top partition: limits from the block specification

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the top's own estimate of 30,000 cells

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"               # top signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

[[timing.clock]]
name = "clk_acq"
modes = ["func"]
period_ns = 6.666                  # 150 MHz acquisition clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0                   # 50 MHz register clock, asynchronous to clk_acq
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.7]              # sample inputs from the deserializer

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 3.3]             # trigger and timestamp outputs to the acquisition controller

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]             # register port, 10 ns each way
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_channel_samples_per_cycle"
min = 16                           # 16 samples per channel every cycle, no stalls

[[goal]]
figure = "bench_interpolated_per_threshold_cycle"
min = 3                            # N interpolated crossings per threshold per cycle, N from 3 to 8

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 21                           # tile sample input to trigger output

[[goal]]
figure = "die_area_um2"
max = 7496000                      # bounding box of the L outline under 7 mm2 with the 1,910 x 260 um deserializer notch
