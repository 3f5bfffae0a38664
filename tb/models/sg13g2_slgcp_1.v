// ============================================================================
// sg13g2_slgcp_1.v : behavioural clock gate for local simulation
// ============================================================================

// Used only by the local simulation scripts. Sign-off brings its own model
// of the library cell.

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
