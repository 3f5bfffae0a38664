rtl/trg_clock_gate.sv
rtl/trg_tile_delay.sv
rtl/trg_tile_divstep.sv
rtl/trg_tile_scan.sv
rtl/trg_tile_bcast.sv
rtl/trg_tile_compare.sv
rtl/trg_tile_select.sv
rtl/trg_tile_interp.sv
rtl/trg_tile_scatter.sv
rtl/trg_tile_qualify.sv
rtl/trg_tile.sv
tb/models/sg13g2_slgcp_1.v
