// ============================================================================
// trg_tile_select.sv : first-N crossing selection and division operands
// ============================================================================

module trg_tile_select #(
  parameter  int N         = 6,
  localparam int RANK_BITS = (N >= 8) ? 4 : ((N >= 4) ? 3 : 2)
) (
  input  logic                            clk_acq,
  input  logic                            rst_acq_n,
  input  logic                            scan_mode,
  input  logic                            held_apply,
  input  logic [7:0]                      lower,
  input  logic [7:0]                      upper,
  input  logic [16:0][7:0]                sample,
  input  logic [1:0][15:0]                crossing,
  input  logic [1:0][15:0][RANK_BITS-1:0] rank,
  output logic [1:0][N-1:0][7:0]          offset_q,
  output logic [1:0][N-1:0][7:0]          span_q,
  output logic [1:0][N-1:0][3:0]          lane_q,
  output logic [1:0][N-1:0]               used_q
);

  // --------------------------------------------------------------------------
  // Applied thresholds
  // --------------------------------------------------------------------------

  logic [1:0][7:0] threshold_q;
  logic            clk_threshold;

  trg_clock_gate u_gate_threshold (
    .clk         (clk_acq),
    .enable      (held_apply),
    .test_enable (scan_mode),
    .gated_clk   (clk_threshold)
  );

  always_ff @(posedge clk_threshold or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      threshold_q <= '0;
    end else begin
      threshold_q <= {upper, lower};
    end
  end

  // --------------------------------------------------------------------------
  // Slot selection
  // --------------------------------------------------------------------------

  // Slot j of a threshold takes its crossing of rank j. The operands are
  // a = 2 * offset + 1 with offset = T - x(k) or x(k) - T - 1, whichever is
  // not negative, and span = |x(k+1) - x(k)|.
  logic [1:0][N-1:0][15:0] pick;
  logic [1:0][N-1:0][3:0]  lane;
  logic [1:0][N-1:0]       used;
  logic [1:0][N-1:0][7:0]  offset;
  logic [1:0][N-1:0][7:0]  span;

  for (genvar t = 0; t < 2; t++) begin : g_threshold
    for (genvar j = 0; j < N; j++) begin : g_slot
      for (genvar l = 0; l < 16; l++) begin : g_pick
        if (l >= j) begin : g_reach
          assign pick[t][j][l] = crossing[t][l] & (rank[t][l] == RANK_BITS'(j));
        end else begin : g_short
          assign pick[t][j][l] = 1'b0;
        end
      end

      // operand multiplexers
      logic [7:0] first;
      logic [7:0] second;
      logic [3:0] index;

      always_comb begin
        first  = '0;
        second = '0;
        index  = '0;
        for (int l = 0; l < 16; l++) begin
          first  = first | ({8{pick[t][j][l]}} & sample[l]);
          second = second | ({8{pick[t][j][l]}} & sample[l+1]);
          index  = index | ({4{pick[t][j][l]}} & 4'(l));
        end
      end

      logic [8:0] difference;
      logic [8:0] step;

      assign difference   = {threshold_q[t][7], threshold_q[t]} - {first[7], first};
      assign step         = {second[7], second} - {first[7], first};
      assign offset[t][j] = difference[7:0] ^ {8{difference[8]}};
      assign span[t][j]   = step[8] ? (8'd0 - step[7:0]) : step[7:0];
      assign lane[t][j]   = index;
      assign used[t][j]   = |pick[t][j];
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      offset_q <= '0;
      span_q   <= '0;
      lane_q   <= '0;
      used_q   <= '0;
    end else begin
      offset_q <= offset;
      span_q   <= span;
      lane_q   <= lane;
      used_q   <= used;
    end
  end

endmodule
