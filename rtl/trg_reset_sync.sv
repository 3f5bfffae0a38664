// ============================================================================
// trg_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module trg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // asynchronous assertion, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan mode the reset port drives the domain directly, so that a 0
  // shifted into stage2 never clears the chains.
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
