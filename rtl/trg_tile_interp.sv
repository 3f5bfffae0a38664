// ============================================================================
// trg_tile_interp.sv : crossing fractions by restoring division
// ============================================================================

module trg_tile_interp #(
  parameter int N = 6
) (
  input  logic                   clk_acq,
  input  logic                   rst_acq_n,
  input  logic [1:0][N-1:0][7:0] offset,
  input  logic [1:0][N-1:0][7:0] span,
  input  logic [1:0][N-1:0][3:0] lane,
  input  logic [1:0][N-1:0]      used,
  output logic [1:0][N-1:0][4:0] fraction,
  output logic [1:0][N-1:0][3:0] lane_q,
  output logic [1:0][N-1:0]      used_q
);

  // The fraction is floor(16 a / d) with a = 2 * offset + 1 < 2 d, so it has
  // five quotient bits: two in each of the first two stages and the last one
  // ahead of the scatter.
  for (genvar t = 0; t < 2; t++) begin : g_threshold
    for (genvar j = 0; j < N; j++) begin : g_slot

      // ----------------------------------------------------------------------
      // Bits 4 and 3
      // ----------------------------------------------------------------------

      logic       bit4;
      logic       bit3;
      logic [7:0] remainder4;
      logic [7:0] remainder3;

      trg_tile_divstep u_step4 (
        .remainder_in  ({offset[t][j], 1'b1}),
        .divisor       (span[t][j]),
        .quotient      (bit4),
        .remainder_out (remainder4)
      );

      trg_tile_divstep u_step3 (
        .remainder_in  ({remainder4, 1'b0}),
        .divisor       (span[t][j]),
        .quotient      (bit3),
        .remainder_out (remainder3)
      );

      logic [7:0] high_remainder_q;
      logic [7:0] high_span_q;
      logic [1:0] high_quotient_q;
      logic [3:0] high_lane_q;
      logic       high_used_q;

      always_ff @(posedge clk_acq or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
          high_remainder_q <= '0;
          high_span_q      <= '0;
          high_quotient_q  <= '0;
          high_lane_q      <= '0;
          high_used_q      <= 1'b0;
        end else begin
          high_remainder_q <= remainder3;
          high_span_q      <= span[t][j];
          high_quotient_q  <= {bit4, bit3};
          high_lane_q      <= lane[t][j];
          high_used_q      <= used[t][j];
        end
      end

      // ----------------------------------------------------------------------
      // Bits 2 and 1
      // ----------------------------------------------------------------------

      logic       bit2;
      logic       bit1;
      logic [7:0] remainder2;
      logic [7:0] remainder1;

      trg_tile_divstep u_step2 (
        .remainder_in  ({high_remainder_q, 1'b0}),
        .divisor       (high_span_q),
        .quotient      (bit2),
        .remainder_out (remainder2)
      );

      trg_tile_divstep u_step1 (
        .remainder_in  ({remainder2, 1'b0}),
        .divisor       (high_span_q),
        .quotient      (bit1),
        .remainder_out (remainder1)
      );

      logic [7:0] low_remainder_q;
      logic [7:0] low_span_q;
      logic [3:0] low_quotient_q;
      logic [3:0] low_lane_q;
      logic       low_used_q;

      always_ff @(posedge clk_acq or negedge rst_acq_n) begin
        if (!rst_acq_n) begin
          low_remainder_q <= '0;
          low_span_q      <= '0;
          low_quotient_q  <= '0;
          low_lane_q      <= '0;
          low_used_q      <= 1'b0;
        end else begin
          low_remainder_q <= remainder1;
          low_span_q      <= high_span_q;
          low_quotient_q  <= {high_quotient_q, bit2, bit1};
          low_lane_q      <= high_lane_q;
          low_used_q      <= high_used_q;
        end
      end

      // ----------------------------------------------------------------------
      // Bit 0
      // ----------------------------------------------------------------------

      // the last step needs the compare only
      logic bit0;

      assign bit0           = {low_remainder_q, 1'b0} >= {1'b0, low_span_q};
      assign fraction[t][j] = {low_quotient_q, bit0};
      assign lane_q[t][j]   = low_lane_q;
      assign used_q[t][j]   = low_used_q;
    end
  end

endmodule
