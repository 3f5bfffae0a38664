// ============================================================================
// trg_tile.sv : channel tile of the trigger engine
// ============================================================================

module trg_tile #(
  parameter int N = 6
) (
  input  logic         clk_acq,
  input  logic         rst_acq_n,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [47:0]  bcast_in_timebase,
  input  logic [2:0]   bcast_in_cmd,
  input  logic [1:0]   bcast_in_hop,
  input  logic         bcast_in_cfg_valid,
  input  logic [7:0]   bcast_in_cfg_addr,
  input  logic [31:0]  bcast_in_cfg_data,
  output logic [47:0]  bcast_out_timebase,
  output logic [2:0]   bcast_out_cmd,
  output logic [1:0]   bcast_out_hop,
  output logic         bcast_out_cfg_valid,
  output logic [7:0]   bcast_out_cfg_addr,
  output logic [31:0]  bcast_out_cfg_data,
  output logic         xing_valid,
  output logic [47:0]  xing_cycle,
  output logic         xing_state_prev,
  output logic [15:0]  xing_state,
  output logic [79:0]  xing_frac,
  output logic         xing_overrun,
  output logic         xing_restart,
  output logic [2:0]   xing_cmd,
  output logic         qual_valid,
  output logic [3:0]   qual_lane,
  output logic [4:0]   qual_frac,
  output logic [1:0]   qual_kind
);

  localparam int RANK_BITS = (N >= 8) ? 4 : ((N >= 4) ? 3 : 2);

  // The chains are stitched after placement.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Broadcast and configuration
  // --------------------------------------------------------------------------

  logic [47:0] input_cycle;
  logic [2:0]  input_mark;
  logic [7:0]  applied_lower;
  logic [7:0]  applied_upper;
  logic [3:0]  shadow_qualify;
  logic [31:0] shadow_runt_min;
  logic [31:0] shadow_runt_max;
  logic [31:0] shadow_width_min;
  logic [31:0] shadow_width_max;

  trg_tile_bcast u_bcast (
    .clk_acq             (clk_acq),
    .rst_acq_n           (rst_acq_n),
    .scan_mode           (scan_mode),
    .bcast_in_timebase   (bcast_in_timebase),
    .bcast_in_cmd        (bcast_in_cmd),
    .bcast_in_hop        (bcast_in_hop),
    .bcast_in_cfg_valid  (bcast_in_cfg_valid),
    .bcast_in_cfg_addr   (bcast_in_cfg_addr),
    .bcast_in_cfg_data   (bcast_in_cfg_data),
    .bcast_out_timebase  (bcast_out_timebase),
    .bcast_out_cmd       (bcast_out_cmd),
    .bcast_out_hop       (bcast_out_hop),
    .bcast_out_cfg_valid (bcast_out_cfg_valid),
    .bcast_out_cfg_addr  (bcast_out_cfg_addr),
    .bcast_out_cfg_data  (bcast_out_cfg_data),
    .cycle               (input_cycle),
    .mark                (input_mark),
    .lower               (applied_lower),
    .upper               (applied_upper),
    .shadow_qualify      (shadow_qualify),
    .shadow_runt_min     (shadow_runt_min),
    .shadow_runt_max     (shadow_runt_max),
    .shadow_width_min    (shadow_width_min),
    .shadow_width_max    (shadow_width_max)
  );

  // --------------------------------------------------------------------------
  // Input and compare, registers 1 to 3
  // --------------------------------------------------------------------------

  logic                            held_apply;
  logic [16:0][7:0]                sample;
  logic [1:0][15:0]                crossing;
  logic [15:0]                     rising;
  logic [1:0][15:0][RANK_BITS-1:0] rank;
  logic [15:0]                     state;
  logic                            state_prev;
  logic [15:0]                     runt_end;
  logic [15:0]                     width_end;
  logic                            valid;
  logic                            restart;
  logic                            overrun;
  logic [2:0]                      cmd;

  trg_tile_compare #(.N(N)) u_compare (
    .clk_acq      (clk_acq),
    .rst_acq_n    (rst_acq_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .mark         (input_mark),
    .lower        (applied_lower),
    .upper        (applied_upper),
    .held_apply   (held_apply),
    .sample_q     (sample),
    .crossing_q   (crossing),
    .rising_q     (rising),
    .rank_q       (rank),
    .state_q      (state),
    .state_prev_q (state_prev),
    .runt_end_q   (runt_end),
    .width_end_q  (width_end),
    .valid_q      (valid),
    .restart_q    (restart),
    .overrun_q    (overrun),
    .cmd_q        (cmd)
  );

  // --------------------------------------------------------------------------
  // Selection, register 4
  // --------------------------------------------------------------------------

  logic [1:0][N-1:0][7:0] slot_offset;
  logic [1:0][N-1:0][7:0] slot_span;
  logic [1:0][N-1:0][3:0] slot_lane;
  logic [1:0][N-1:0]      slot_used;

  trg_tile_select #(.N(N)) u_select (
    .clk_acq    (clk_acq),
    .rst_acq_n  (rst_acq_n),
    .scan_mode  (scan_mode),
    .held_apply (held_apply),
    .lower      (applied_lower),
    .upper      (applied_upper),
    .sample     (sample),
    .crossing   (crossing),
    .rank       (rank),
    .offset_q   (slot_offset),
    .span_q     (slot_span),
    .lane_q     (slot_lane),
    .used_q     (slot_used)
  );

  // --------------------------------------------------------------------------
  // Interpolation and scatter, registers 5 to 7
  // --------------------------------------------------------------------------

  logic [1:0][N-1:0][4:0] slot_fraction;
  logic [1:0][N-1:0][3:0] divided_lane;
  logic [1:0][N-1:0]      divided_used;
  logic [1:0][15:0][4:0]  lane_fraction;

  trg_tile_interp #(.N(N)) u_interp (
    .clk_acq   (clk_acq),
    .rst_acq_n (rst_acq_n),
    .offset    (slot_offset),
    .span      (slot_span),
    .lane      (slot_lane),
    .used      (slot_used),
    .fraction  (slot_fraction),
    .lane_q    (divided_lane),
    .used_q    (divided_used)
  );

  trg_tile_scatter #(.N(N)) u_scatter (
    .clk_acq    (clk_acq),
    .rst_acq_n  (rst_acq_n),
    .fraction   (slot_fraction),
    .lane       (divided_lane),
    .used       (divided_used),
    .fraction_q (lane_fraction)
  );

  // --------------------------------------------------------------------------
  // Fields beside the division, registers 4 to 7
  // --------------------------------------------------------------------------

  localparam int BUNDLE_BITS = 1 + 1 + 1 + 1 + 16 + 3;
  localparam int LANE_BITS   = 32 + 16 + 16 + 16;

  logic [BUNDLE_BITS-1:0] bundle_early;
  logic [LANE_BITS-1:0]   lane_early;
  logic [BUNDLE_BITS-1:0] bundle_divided;
  logic [LANE_BITS-1:0]   lane_divided;
  logic [BUNDLE_BITS-1:0] bundle_scattered;
  logic [LANE_BITS-1:0]   lane_scattered;

  // The bundle ends in state_prev, state and the command marks, which the
  // qualify stage reads by position.
  assign bundle_early = {valid, restart, overrun, state_prev, state, cmd};
  assign lane_early   = {crossing, rising, runt_end, width_end};

  trg_tile_delay #(.WIDTH(BUNDLE_BITS + LANE_BITS), .DEPTH(3)) u_delay_divide (
    .clk_acq   (clk_acq),
    .rst_acq_n (rst_acq_n),
    .data_in   ({bundle_early, lane_early}),
    .data_out  ({bundle_divided, lane_divided})
  );

  trg_tile_delay #(.WIDTH(BUNDLE_BITS + LANE_BITS), .DEPTH(1)) u_delay_scatter (
    .clk_acq   (clk_acq),
    .rst_acq_n (rst_acq_n),
    .data_in   ({bundle_divided, lane_divided}),
    .data_out  ({bundle_scattered, lane_scattered})
  );

  // --------------------------------------------------------------------------
  // Qualification, registers 8 and 9
  // --------------------------------------------------------------------------

  logic [1:0][15:0] late_crossing;
  logic [15:0]      late_rising;
  logic [15:0]      late_runt_end;
  logic [15:0]      late_width_end;
  logic [15:0]      late_state;
  logic             late_state_prev;
  logic [15:0][4:0] change_frac;
  logic             event_valid;
  logic [3:0]       event_lane;
  logic [4:0]       event_frac;
  logic [1:0]       event_kind;

  assign {late_crossing, late_rising, late_runt_end, late_width_end} = lane_scattered;
  assign late_state      = bundle_scattered[18:3];
  assign late_state_prev = bundle_scattered[19];

  // the limits load as the apply mark enters register 7
  trg_tile_qualify u_qualify (
    .clk_acq      (clk_acq),
    .rst_acq_n    (rst_acq_n),
    .scan_mode    (scan_mode),
    .load         (bundle_divided[0]),
    .qualify      (shadow_qualify),
    .runt_min     (shadow_runt_min),
    .runt_max     (shadow_runt_max),
    .width_min    (shadow_width_min),
    .width_max    (shadow_width_max),
    .fraction     (lane_fraction),
    .crossing     (late_crossing),
    .rising       (late_rising),
    .state        (late_state),
    .state_prev   (late_state_prev),
    .runt_end     (late_runt_end),
    .width_end    (late_width_end),
    .xing_frac_q  (change_frac),
    .qual_valid_q (event_valid),
    .qual_lane_q  (event_lane),
    .qual_frac_q  (event_frac),
    .qual_kind_q  (event_kind)
  );

  logic [BUNDLE_BITS-1:0] bundle_qualified;

  trg_tile_delay #(.WIDTH(BUNDLE_BITS), .DEPTH(2)) u_delay_qualify (
    .clk_acq   (clk_acq),
    .rst_acq_n (rst_acq_n),
    .data_in   (bundle_scattered),
    .data_out  (bundle_qualified)
  );

  // --------------------------------------------------------------------------
  // Output, registers 10 to 12
  // --------------------------------------------------------------------------

  // Register 12 is the north register. The two before it only keep the tile
  // latency at 12, and sit where the bundle is narrowest.
  trg_tile_delay #(.WIDTH(BUNDLE_BITS + 80 + 12), .DEPTH(3)) u_delay_north (
    .clk_acq   (clk_acq),
    .rst_acq_n (rst_acq_n),
    .data_in   ({bundle_qualified, change_frac, event_valid, event_lane, event_frac, event_kind}),
    .data_out  ({xing_valid, xing_restart, xing_overrun, xing_state_prev, xing_state, xing_cmd,
                 xing_frac, qual_valid, qual_lane, qual_frac, qual_kind})
  );

  // The timebase advances by one every cycle, so the cycle of the bundle is
  // rebuilt from the broadcast register, ten edges ahead, rather than carried
  // through 11 registers. The bundles of the first 11 edges after reset are
  // not valid and carry wrapped values.
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      xing_cycle <= '0;
    end else begin
      xing_cycle <= input_cycle - 48'd10;
    end
  end

endmodule
