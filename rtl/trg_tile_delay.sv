// ============================================================================
// trg_tile_delay.sv : register chain that keeps fields beside the data path
// ============================================================================

module trg_tile_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk_acq,
  input  logic             rst_acq_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      stage_q <= '0;
    end else begin
      stage_q[0] <= data_in;
      for (int i = 1; i < DEPTH; i++) begin
        stage_q[i] <= stage_q[i-1];
      end
    end
  end

  assign data_out = stage_q[DEPTH-1];

endmodule
