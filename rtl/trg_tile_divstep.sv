// ============================================================================
// trg_tile_divstep.sv : one restoring division step
// ============================================================================

module trg_tile_divstep (
  input  logic [8:0] remainder_in,
  input  logic [7:0] divisor,
  output logic       quotient,
  output logic [7:0] remainder_out
);

  logic [9:0] difference;

  assign difference    = {1'b0, remainder_in} - {2'b00, divisor};
  assign quotient      = ~difference[9];
  assign remainder_out = quotient ? difference[7:0] : remainder_in[7:0];

endmodule
