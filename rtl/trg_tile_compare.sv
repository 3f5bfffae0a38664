// ============================================================================
// trg_tile_compare.sv : threshold compares, crossings and channel state
// ============================================================================

module trg_tile_compare #(
  parameter  int N         = 6,
  localparam int RANK_BITS = (N >= 8) ? 4 : ((N >= 4) ? 3 : 2)
) (
  input  logic                               clk_acq,
  input  logic                               rst_acq_n,
  input  logic [127:0]                       smp_data,
  input  logic                               smp_valid,
  input  logic [2:0]                         mark,
  input  logic [7:0]                         lower,
  input  logic [7:0]                         upper,
  output logic                               held_apply,
  output logic [16:0][7:0]                   sample_q,
  output logic [1:0][15:0]                   crossing_q,
  output logic [15:0]                        rising_q,
  output logic [1:0][15:0][RANK_BITS-1:0]    rank_q,
  output logic [15:0]                        state_q,
  output logic                               state_prev_q,
  output logic [15:0]                        runt_end_q,
  output logic [15:0]                        width_end_q,
  output logic                               valid_q,
  output logic                               restart_q,
  output logic                               overrun_q,
  output logic [2:0]                         cmd_q
);

  // --------------------------------------------------------------------------
  // Input register and held word
  // --------------------------------------------------------------------------

  logic [127:0] input_data_q;
  logic         input_valid_q;
  logic [127:0] word_q;
  logic         word_valid_q;
  logic [2:0]   word_cmd_q;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      input_data_q  <= '0;
      input_valid_q <= 1'b0;
      word_q        <= '0;
      word_valid_q  <= 1'b0;
      word_cmd_q    <= '0;
    end else begin
      input_data_q  <= smp_data;
      input_valid_q <= smp_valid;
      word_q        <= input_data_q;
      word_valid_q  <= input_valid_q;
      word_cmd_q    <= mark;
    end
  end

  assign held_apply = word_cmd_q[0];

  // --------------------------------------------------------------------------
  // Sample compares
  // --------------------------------------------------------------------------

  // Lane 16 is the first sample of the next word, compared against the
  // thresholds of this word because it closes interval 15.
  logic [16:0][7:0] sample;
  logic [16:0]      sample_valid;
  logic [1:0][7:0]  threshold;
  logic [1:0][16:0] above;

  for (genvar l = 0; l < 16; l++) begin : g_sample
    assign sample[l] = word_q[8*l +: 8];
  end

  assign sample[16]   = input_data_q[7:0];
  assign sample_valid = {word_valid_q & input_valid_q, {16{word_valid_q}}};
  assign threshold[0] = lower;
  assign threshold[1] = upper;

  for (genvar t = 0; t < 2; t++) begin : g_threshold
    for (genvar k = 0; k < 17; k++) begin : g_above
      assign above[t][k] = sample_valid[k] & (signed'(sample[k]) > signed'(threshold[t]));
    end
  end

  // --------------------------------------------------------------------------
  // Restart and live intervals
  // --------------------------------------------------------------------------

  logic        restart;
  logic        drop;
  logic        link;
  logic [15:0] live;

  // The output register still holds the previous word, so valid_q and
  // state_q describe cycle c - 1. Interval 15 is live when the next word,
  // now in the input register, is valid and carries no apply mark.
  assign restart = word_valid_q & (~valid_q | word_cmd_q[0]);
  assign drop    = restart | word_cmd_q[1];
  assign link    = word_valid_q & input_valid_q & ~mark[0];
  assign live    = {link, {15{word_valid_q}}};

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------

  logic [1:0][15:0] crossing;
  logic [15:0]      rising;

  assign crossing[0] = live & (above[0][15:0] ^ above[0][16:1]);
  assign crossing[1] = live & (above[1][15:0] ^ above[1][16:1]);
  assign rising      = (crossing[0] & above[0][16:1]) | (crossing[1] & above[1][16:1]);

  // --------------------------------------------------------------------------
  // Crossing ranks
  // --------------------------------------------------------------------------

  // inclusive counts, Kogge-Stone
  logic [4:0][1:0][15:0][4:0]      count;
  logic [1:0][15:0][RANK_BITS-1:0] rank;
  logic                            overrun;

  for (genvar t = 0; t < 2; t++) begin : g_count
    for (genvar l = 0; l < 16; l++) begin : g_leaf
      assign count[0][t][l] = {4'd0, crossing[t][l]};
    end
    for (genvar s = 0; s < 4; s++) begin : g_level
      for (genvar l = 0; l < 16; l++) begin : g_node
        if (l >= (1 << s)) begin : g_join
          assign count[s+1][t][l] = count[s][t][l] + count[s][t][l-(1<<s)];
        end else begin : g_pass
          assign count[s+1][t][l] = count[s][t][l];
        end
      end
    end

    // rank of the crossing in lane l, N standing for N or more
    assign rank[t][0] = '0;
    for (genvar l = 1; l < 16; l++) begin : g_rank
      assign rank[t][l] = (count[4][t][l-1] >= 5'(N)) ? RANK_BITS'(N) : count[4][t][l-1][RANK_BITS-1:0];
    end
  end

  assign overrun = (count[4][0][15] > 5'(N)) | (count[4][1][15] > 5'(N));

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  logic [15:0] state_rise;
  logic [15:0] state_fall;
  logic [15:0] state_gen;
  logic [15:0] state_prop;
  logic        state_first;
  logic [15:0] state;
  logic [15:0] change;

  assign state_rise = crossing[1] & rising;
  assign state_fall = crossing[0] & ~rising;

  trg_tile_scan u_state_scan (
    .generate_in   (state_rise),
    .propagate_in  (~(state_rise | state_fall)),
    .generate_out  (state_gen),
    .propagate_out (state_prop)
  );

  // load from the first sample at a restart
  assign state_first = (restart & above[1][0]) | (~restart & state_q[15]);
  assign state       = state_gen | (state_prop & {16{state_first}});
  assign change      = state ^ {state[14:0], state_first};

  // --------------------------------------------------------------------------
  // Pulse width starts
  // --------------------------------------------------------------------------

  logic        width_active_q;
  logic        width_start;
  logic [15:0] change_seen;
  logic [15:0] width_end;

  for (genvar l = 0; l < 16; l++) begin : g_change_seen
    assign change_seen[l] = |change[l:0];
  end

  assign width_start = width_active_q & ~drop;
  assign width_end   = change & ({change_seen[14:0], 1'b0} | {16{width_start}});

  // --------------------------------------------------------------------------
  // Runt starts and blocking samples
  // --------------------------------------------------------------------------

  // A positive runt is blocked by a sample above upper since the last lower
  // crossing, a negative one by a sample at or below lower since the last
  // upper crossing. The sample of lane l counts for an end in interval l.
  logic        lower_active_q;
  logic        lower_blocked_q;
  logic        upper_active_q;
  logic        upper_blocked_q;
  logic        lower_start;
  logic        upper_start;
  logic [15:0] low_sample;
  logic [15:0] lower_gen;
  logic [15:0] lower_prop;
  logic [15:0] upper_gen;
  logic [15:0] upper_prop;
  logic [15:0] lower_after;
  logic [15:0] upper_after;
  logic [15:0] lower_hit;
  logic [15:0] upper_hit;
  logic [15:0] lower_before;
  logic [15:0] upper_before;
  logic [15:0] positive_runt;
  logic [15:0] negative_runt;

  assign lower_start = lower_active_q & ~drop;
  assign upper_start = upper_active_q & ~drop;
  assign low_sample  = sample_valid[15:0] & ~above[0][15:0];

  trg_tile_scan u_lower_scan (
    .generate_in   (~crossing[0] & above[1][15:0]),
    .propagate_in  (~crossing[0]),
    .generate_out  (lower_gen),
    .propagate_out (lower_prop)
  );

  trg_tile_scan u_upper_scan (
    .generate_in   (~crossing[1] & low_sample),
    .propagate_in  (~crossing[1]),
    .generate_out  (upper_gen),
    .propagate_out (upper_prop)
  );

  assign lower_after  = lower_gen | (lower_prop & {16{lower_blocked_q}});
  assign upper_after  = upper_gen | (upper_prop & {16{upper_blocked_q}});
  assign lower_hit    = above[1][15:0] | {lower_after[14:0], lower_blocked_q};
  assign upper_hit    = low_sample | {upper_after[14:0], upper_blocked_q};
  assign lower_before = ~{lower_prop[14:0], 1'b1};
  assign upper_before = ~{upper_prop[14:0], 1'b1};

  assign positive_runt = crossing[0] & ~rising & (lower_before | {16{lower_start}}) & ~lower_hit;
  assign negative_runt = crossing[1] & rising & (upper_before | {16{upper_start}}) & ~upper_hit;

  // --------------------------------------------------------------------------
  // State across cycles
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      width_active_q  <= 1'b0;
      lower_active_q  <= 1'b0;
      lower_blocked_q <= 1'b0;
      upper_active_q  <= 1'b0;
      upper_blocked_q <= 1'b0;
    end else begin
      width_active_q  <= width_start | change_seen[15];
      lower_active_q  <= lower_start | ~lower_prop[15];
      lower_blocked_q <= lower_after[15];
      upper_active_q  <= upper_start | ~upper_prop[15];
      upper_blocked_q <= upper_after[15];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [15:0][7:0] lane_sample_q;

  // The first sample of the next word already sits in the held word.
  assign sample_q = {word_q[7:0], lane_sample_q};

  // A rank never exceeds the lane, so lane 0 needs no register, lane 1 is
  // its crossing and the others keep only the bits that can be set.
  for (genvar t = 0; t < 2; t++) begin : g_rank_q
    assign rank_q[t][0] = '0;
    assign rank_q[t][1] = RANK_BITS'(crossing_q[t][0]);

    for (genvar l = 2; l < 16; l++) begin : g_lane
      localparam int LIMIT = (l < N) ? l : N;
      localparam int BITS  = (LIMIT >= 8) ? 4 : ((LIMIT >= 4) ? 3 : 2);

      logic [BITS-1:0] rank_lane_q;

      always_ff @(posedge clk_acq or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
          rank_lane_q <= '0;
        end else begin
          rank_lane_q <= rank[t][l][BITS-1:0];
        end
      end

      assign rank_q[t][l] = RANK_BITS'(rank_lane_q);
    end
  end

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      lane_sample_q <= '0;
      crossing_q    <= '0;
      rising_q      <= '0;
      state_q       <= '0;
      state_prev_q  <= 1'b0;
      runt_end_q    <= '0;
      width_end_q   <= '0;
      valid_q       <= 1'b0;
      restart_q     <= 1'b0;
      overrun_q     <= 1'b0;
      cmd_q         <= '0;
    end else begin
      lane_sample_q <= sample[15:0];
      crossing_q    <= crossing;
      rising_q      <= rising;
      state_q       <= state;
      state_prev_q  <= state_first;
      runt_end_q    <= positive_runt | negative_runt;
      width_end_q   <= width_end;
      valid_q       <= word_valid_q;
      restart_q     <= restart;
      overrun_q     <= overrun;
      cmd_q         <= word_cmd_q;
    end
  end

endmodule
