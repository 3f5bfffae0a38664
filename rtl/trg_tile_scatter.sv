// ============================================================================
// trg_tile_scatter.sv : slot fractions back to their lanes
// ============================================================================

module trg_tile_scatter #(
  parameter int N = 6
) (
  input  logic                    clk_acq,
  input  logic                    rst_acq_n,
  input  logic [1:0][N-1:0][4:0]  fraction,
  input  logic [1:0][N-1:0][3:0]  lane,
  input  logic [1:0][N-1:0]       used,
  output logic [1:0][15:0][4:0]   fraction_q
);

  // Crossings beyond the first N have no slot and keep fraction 0. Slot j
  // never holds a lane below j.
  logic [1:0][15:0][4:0] spread;

  for (genvar t = 0; t < 2; t++) begin : g_threshold
    for (genvar l = 0; l < 16; l++) begin : g_lane
      logic [4:0] gathered;

      always_comb begin
        gathered = '0;
        for (int j = 0; j < N; j++) begin
          if (j <= l) begin
            gathered = gathered | ({5{used[t][j] & (lane[t][j] == 4'(l))}} & fraction[t][j]);
          end
        end
      end

      assign spread[t][l] = gathered;
    end
  end

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      fraction_q <= '0;
    end else begin
      fraction_q <= spread;
    end
  end

endmodule
