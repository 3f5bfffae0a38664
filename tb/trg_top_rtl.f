-DFUNCTIONAL
rtl/trg_sync.sv
rtl/trg_reset_sync.sv
rtl/trg_sram_sp64x64.sv
rtl/trg_sram_tp256x32.sv
-f tb/trg_tile_rtl.f
rtl/trg_merge_transport.sv
rtl/trg_merge_lane.sv
rtl/trg_merge_scan.sv
rtl/trg_merge_config.sv
rtl/trg_merge.sv
rtl/trg_mbist_feeder.sv
rtl/trg_mbist_log.sv
rtl/trg_mbist_pass.sv
rtl/trg_regs_mbist.sv
rtl/trg_regs_channel.sv
rtl/trg_regs_file.sv
rtl/trg_regs_host.sv
rtl/trg_regs.sv
rtl/trg_control.sv
rtl/trg_feeder.sv
rtl/trg_log.sv
rtl/trg_top.sv
tb/trg_sram_pkg.sv
tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
