// ============================================================================
// trg_top.sv : top partition of the trigger engine
// ============================================================================

module trg_top (
  input  logic         clk_acq,
  input  logic         rst_acq_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic [127:0] smp_ch0_data,
  input  logic [127:0] smp_ch1_data,
  input  logic [127:0] smp_ch2_data,
  input  logic [127:0] smp_ch3_data,
  input  logic         smp_ch0_valid,
  input  logic         smp_ch1_valid,
  input  logic         smp_ch2_valid,
  input  logic         smp_ch3_valid,
  output logic         trig_valid,
  output logic [47:0]  trig_cycle,
  output logic [3:0]   trig_lane,
  output logic [4:0]   trig_frac,
  output logic [1:0]   trig_kind,
  output logic [1:0]   trig_channel,
  output logic         trig_overrun,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------

  logic acq_reset_n;
  logic reg_reset_n;

  trg_reset_sync u_acq_reset (
    .clk       (clk_acq),
    .rst_in_n  (rst_acq_n),
    .scan_mode (scan_mode),
    .rst_out_n (acq_reset_n)
  );

  trg_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Control and register block
  // --------------------------------------------------------------------------

  logic [47:0]     timebase;
  logic [15:0]     timebase_high;
  logic            pending;
  logic            armed;
  logic            timebase_read;
  logic            cmd_write;
  logic [18:0]     cmd_data;
  logic            log_clear;
  logic            cfg_write;
  logic [7:0]      cfg_addr;
  logic [31:0]     cfg_data;
  logic [3:0][6:0] deskew_shadow;
  logic            feeder_apply;
  logic [3:0][6:0] feeder_deskew;
  logic [8:0]      log_count;
  logic            log_full;
  logic [1:0]      log_read_enable;
  logic [7:0]      log_read_index;
  logic [63:0]     log_read_data;
  logic            reg_running;
  logic            pass_reset_n;

  // memory test
  logic            mbist_start;
  logic            mbist_running;
  logic [3:0][3:0] mbist_feeder_fail;
  logic            log_settled;
  logic [1:0]      mbist_log_fail;
  logic            mbist_finished;
  logic            mbist_aborted;

  // broadcast into tile k, index 0 from the control
  logic [3:0][47:0] bcast_timebase;
  logic [3:0][2:0]  bcast_cmd;
  logic [3:0][1:0]  bcast_hop;
  logic [3:0]       bcast_cfg_valid;
  logic [3:0][7:0]  bcast_cfg_addr;
  logic [3:0][31:0] bcast_cfg_data;

  assign bcast_timebase[0] = timebase;

  trg_control u_control (
    .clk_acq         (clk_acq),
    .rst_acq_n       (acq_reset_n),
    .scan_mode       (scan_mode),
    .cmd_write       (cmd_write),
    .cmd_data        (cmd_data),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .deskew_shadow   (deskew_shadow),
    .timebase_read   (timebase_read),
    .timebase        (timebase),
    .timebase_high   (timebase_high),
    .pending         (pending),
    .bcast_cmd       (bcast_cmd[0]),
    .bcast_hop       (bcast_hop[0]),
    .bcast_cfg_valid (bcast_cfg_valid[0]),
    .bcast_cfg_addr  (bcast_cfg_addr[0]),
    .bcast_cfg_data  (bcast_cfg_data[0]),
    .feeder_apply    (feeder_apply),
    .feeder_deskew   (feeder_deskew)
  );

  trg_regs u_regs (
    .clk_reg           (clk_reg),
    .rst_reg_n         (reg_reset_n),
    .rst_reg_pin_n     (rst_reg_n),
    .clk_acq           (clk_acq),
    .rst_acq_n         (acq_reset_n),
    .rst_acq_pin_n     (rst_acq_n),
    .scan_mode         (scan_mode),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .log_read_enable   (log_read_enable),
    .log_read_index    (log_read_index),
    .log_read_data     (log_read_data),
    .armed             (armed),
    .pending           (pending),
    .log_settled       (log_settled),
    .timebase_low      (timebase[31:0]),
    .timebase_high     (timebase_high),
    .log_count         (log_count),
    .log_full          (log_full),
    .timebase_read     (timebase_read),
    .cmd_write         (cmd_write),
    .cmd_data          (cmd_data),
    .log_clear         (log_clear),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .deskew_shadow     (deskew_shadow),
    .reg_running       (reg_running),
    .pass_reset_n      (pass_reset_n),
    .mbist_feeder_fail (mbist_feeder_fail),
    .mbist_log_fail    (mbist_log_fail),
    .mbist_finished    (mbist_finished),
    .mbist_aborted     (mbist_aborted),
    .mbist_start       (mbist_start),
    .mbist_running     (mbist_running)
  );

  // --------------------------------------------------------------------------
  // Feeders
  // --------------------------------------------------------------------------

  logic [3:0][127:0] feed_data;
  logic [3:0]        feed_valid;

  trg_feeder u_feeder0 (
    .clk_acq      (clk_acq),
    .rst_acq_n    (acq_reset_n),
    .scan_mode    (scan_mode),
    .smp_data     (smp_ch0_data),
    .smp_valid    (smp_ch0_valid),
    .apply        (feeder_apply),
    .apply_deskew (feeder_deskew[0]),
    .word_data    (feed_data[0]),
    .word_valid   (feed_valid[0]),
    .mbist_start  (mbist_start),
    .mbist_fail   (mbist_feeder_fail[0])
  );

  trg_feeder u_feeder1 (
    .clk_acq      (clk_acq),
    .rst_acq_n    (acq_reset_n),
    .scan_mode    (scan_mode),
    .smp_data     (smp_ch1_data),
    .smp_valid    (smp_ch1_valid),
    .apply        (feeder_apply),
    .apply_deskew (feeder_deskew[1]),
    .word_data    (feed_data[1]),
    .word_valid   (feed_valid[1]),
    .mbist_start  (mbist_start),
    .mbist_fail   (mbist_feeder_fail[1])
  );

  trg_feeder u_feeder2 (
    .clk_acq      (clk_acq),
    .rst_acq_n    (acq_reset_n),
    .scan_mode    (scan_mode),
    .smp_data     (smp_ch2_data),
    .smp_valid    (smp_ch2_valid),
    .apply        (feeder_apply),
    .apply_deskew (feeder_deskew[2]),
    .word_data    (feed_data[2]),
    .word_valid   (feed_valid[2]),
    .mbist_start  (mbist_start),
    .mbist_fail   (mbist_feeder_fail[2])
  );

  trg_feeder u_feeder3 (
    .clk_acq      (clk_acq),
    .rst_acq_n    (acq_reset_n),
    .scan_mode    (scan_mode),
    .smp_data     (smp_ch3_data),
    .smp_valid    (smp_ch3_valid),
    .apply        (feeder_apply),
    .apply_deskew (feeder_deskew[3]),
    .word_data    (feed_data[3]),
    .word_valid   (feed_valid[3]),
    .mbist_start  (mbist_start),
    .mbist_fail   (mbist_feeder_fail[3])
  );

  // --------------------------------------------------------------------------
  // Channel tiles
  // --------------------------------------------------------------------------

  // Chains 0 and 1 run west to east through the tiles. Chains 2 and 3 are
  // stitched in the layout, so their outputs are 0 here.
  logic [4:0][1:0] scan_chain;

  logic [3:0]        xing_valid;
  logic [3:0][47:0]  xing_cycle;
  logic [3:0]        xing_state_prev;
  logic [3:0][15:0]  xing_state;
  logic [3:0][79:0]  xing_frac;
  logic [3:0]        xing_overrun;
  logic [3:0]        xing_restart;
  logic [3:0][2:0]   xing_cmd;
  logic [3:0]        qual_valid;
  logic [3:0][3:0]   qual_lane;
  logic [3:0][4:0]   qual_frac;
  logic [3:0][1:0]   qual_kind;

  assign scan_chain[0] = scan_in[1:0];
  assign scan_out      = {2'b00, scan_chain[4]};

  trg_tile u_tile0 (
    .clk_acq             (clk_acq),
    .rst_acq_n           (acq_reset_n),
    .smp_data            (feed_data[0]),
    .smp_valid           (feed_valid[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_chain[0]),
    .scan_out            (scan_chain[1]),
    .bcast_in_timebase   (bcast_timebase[0]),
    .bcast_in_cmd        (bcast_cmd[0]),
    .bcast_in_hop        (bcast_hop[0]),
    .bcast_in_cfg_valid  (bcast_cfg_valid[0]),
    .bcast_in_cfg_addr   (bcast_cfg_addr[0]),
    .bcast_in_cfg_data   (bcast_cfg_data[0]),
    .bcast_out_timebase  (bcast_timebase[1]),
    .bcast_out_cmd       (bcast_cmd[1]),
    .bcast_out_hop       (bcast_hop[1]),
    .bcast_out_cfg_valid (bcast_cfg_valid[1]),
    .bcast_out_cfg_addr  (bcast_cfg_addr[1]),
    .bcast_out_cfg_data  (bcast_cfg_data[1]),
    .xing_valid          (xing_valid[0]),
    .xing_cycle          (xing_cycle[0]),
    .xing_state_prev     (xing_state_prev[0]),
    .xing_state          (xing_state[0]),
    .xing_frac           (xing_frac[0]),
    .xing_overrun        (xing_overrun[0]),
    .xing_restart        (xing_restart[0]),
    .xing_cmd            (xing_cmd[0]),
    .qual_valid          (qual_valid[0]),
    .qual_lane           (qual_lane[0]),
    .qual_frac           (qual_frac[0]),
    .qual_kind           (qual_kind[0])
  );

  trg_tile u_tile1 (
    .clk_acq             (clk_acq),
    .rst_acq_n           (acq_reset_n),
    .smp_data            (feed_data[1]),
    .smp_valid           (feed_valid[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_chain[1]),
    .scan_out            (scan_chain[2]),
    .bcast_in_timebase   (bcast_timebase[1]),
    .bcast_in_cmd        (bcast_cmd[1]),
    .bcast_in_hop        (bcast_hop[1]),
    .bcast_in_cfg_valid  (bcast_cfg_valid[1]),
    .bcast_in_cfg_addr   (bcast_cfg_addr[1]),
    .bcast_in_cfg_data   (bcast_cfg_data[1]),
    .bcast_out_timebase  (bcast_timebase[2]),
    .bcast_out_cmd       (bcast_cmd[2]),
    .bcast_out_hop       (bcast_hop[2]),
    .bcast_out_cfg_valid (bcast_cfg_valid[2]),
    .bcast_out_cfg_addr  (bcast_cfg_addr[2]),
    .bcast_out_cfg_data  (bcast_cfg_data[2]),
    .xing_valid          (xing_valid[1]),
    .xing_cycle          (xing_cycle[1]),
    .xing_state_prev     (xing_state_prev[1]),
    .xing_state          (xing_state[1]),
    .xing_frac           (xing_frac[1]),
    .xing_overrun        (xing_overrun[1]),
    .xing_restart        (xing_restart[1]),
    .xing_cmd            (xing_cmd[1]),
    .qual_valid          (qual_valid[1]),
    .qual_lane           (qual_lane[1]),
    .qual_frac           (qual_frac[1]),
    .qual_kind           (qual_kind[1])
  );

  trg_tile u_tile2 (
    .clk_acq             (clk_acq),
    .rst_acq_n           (acq_reset_n),
    .smp_data            (feed_data[2]),
    .smp_valid           (feed_valid[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_chain[2]),
    .scan_out            (scan_chain[3]),
    .bcast_in_timebase   (bcast_timebase[2]),
    .bcast_in_cmd        (bcast_cmd[2]),
    .bcast_in_hop        (bcast_hop[2]),
    .bcast_in_cfg_valid  (bcast_cfg_valid[2]),
    .bcast_in_cfg_addr   (bcast_cfg_addr[2]),
    .bcast_in_cfg_data   (bcast_cfg_data[2]),
    .bcast_out_timebase  (bcast_timebase[3]),
    .bcast_out_cmd       (bcast_cmd[3]),
    .bcast_out_hop       (bcast_hop[3]),
    .bcast_out_cfg_valid (bcast_cfg_valid[3]),
    .bcast_out_cfg_addr  (bcast_cfg_addr[3]),
    .bcast_out_cfg_data  (bcast_cfg_data[3]),
    .xing_valid          (xing_valid[2]),
    .xing_cycle          (xing_cycle[2]),
    .xing_state_prev     (xing_state_prev[2]),
    .xing_state          (xing_state[2]),
    .xing_frac           (xing_frac[2]),
    .xing_overrun        (xing_overrun[2]),
    .xing_restart        (xing_restart[2]),
    .xing_cmd            (xing_cmd[2]),
    .qual_valid          (qual_valid[2]),
    .qual_lane           (qual_lane[2]),
    .qual_frac           (qual_frac[2]),
    .qual_kind           (qual_kind[2])
  );

  trg_tile u_tile3 (
    .clk_acq             (clk_acq),
    .rst_acq_n           (acq_reset_n),
    .smp_data            (feed_data[3]),
    .smp_valid           (feed_valid[3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_chain[3]),
    .scan_out            (scan_chain[4]),
    .bcast_in_timebase   (bcast_timebase[3]),
    .bcast_in_cmd        (bcast_cmd[3]),
    .bcast_in_hop        (bcast_hop[3]),
    .bcast_in_cfg_valid  (bcast_cfg_valid[3]),
    .bcast_in_cfg_addr   (bcast_cfg_addr[3]),
    .bcast_in_cfg_data   (bcast_cfg_data[3]),
    .bcast_out_timebase  (),
    .bcast_out_cmd       (),
    .bcast_out_hop       (),
    .bcast_out_cfg_valid (),
    .bcast_out_cfg_addr  (),
    .bcast_out_cfg_data  (),
    .xing_valid          (xing_valid[3]),
    .xing_cycle          (xing_cycle[3]),
    .xing_state_prev     (xing_state_prev[3]),
    .xing_state          (xing_state[3]),
    .xing_frac           (xing_frac[3]),
    .xing_overrun        (xing_overrun[3]),
    .xing_restart        (xing_restart[3]),
    .xing_cmd            (xing_cmd[3]),
    .qual_valid          (qual_valid[3]),
    .qual_lane           (qual_lane[3]),
    .qual_frac           (qual_frac[3]),
    .qual_kind           (qual_kind[3])
  );

  // --------------------------------------------------------------------------
  // Merge and event log
  // --------------------------------------------------------------------------

  trg_merge u_merge (
    .clk_acq         (clk_acq),
    .rst_acq_n       (acq_reset_n),
    .scan_mode       (scan_mode),
    .xing_valid      (xing_valid),
    .xing_cycle      (xing_cycle),
    .xing_state_prev (xing_state_prev),
    .xing_state      (xing_state),
    .xing_frac       (xing_frac),
    .xing_overrun    (xing_overrun),
    .xing_restart    (xing_restart),
    .xing_cmd        (xing_cmd),
    .qual_valid      (qual_valid),
    .qual_lane       (qual_lane),
    .qual_frac       (qual_frac),
    .qual_kind       (qual_kind),
    .cfg_valid       (bcast_cfg_valid[0]),
    .cfg_addr        (bcast_cfg_addr[0]),
    .cfg_data        (bcast_cfg_data[0]),
    .trig_valid      (trig_valid),
    .trig_cycle      (trig_cycle),
    .trig_lane       (trig_lane),
    .trig_frac       (trig_frac),
    .trig_kind       (trig_kind),
    .trig_channel    (trig_channel),
    .trig_overrun    (trig_overrun),
    .armed           (armed)
  );

  trg_log u_log (
    .clk_acq        (clk_acq),
    .rst_acq_n      (acq_reset_n),
    .scan_mode      (scan_mode),
    .trig_valid     (trig_valid),
    .trig_cycle     (trig_cycle),
    .trig_lane      (trig_lane),
    .trig_frac      (trig_frac),
    .trig_kind      (trig_kind),
    .trig_channel   (trig_channel),
    .trig_overrun   (trig_overrun),
    .clear          (log_clear),
    .count          (log_count),
    .full           (log_full),
    .clk_reg        (clk_reg),
    .pass_reset_n   (pass_reset_n),
    .read_enable    (log_read_enable),
    .read_index     (log_read_index),
    .read_data      (log_read_data),
    .mbist_start    (mbist_start),
    .mbist_running  (mbist_running),
    .reg_running    (reg_running),
    .mbist_fail     (mbist_log_fail),
    .mbist_finished (mbist_finished),
    .mbist_aborted  (mbist_aborted),
    .arm_mark       (bcast_cmd[0][1]),
    .settled        (log_settled)
  );

endmodule
