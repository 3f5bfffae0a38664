// ============================================================================
// trg_merge_transport.sv : register slice of a crossing bundle
// ============================================================================

module trg_merge_transport #(
  parameter int WIDTH = 1
) (
  input  logic             clk_acq,
  input  logic             rst_acq_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
