// ============================================================================
// trg_gate_check.sv : clock gate check of the scan mode tests
// ============================================================================

`timescale 1ns/1ps

// Bound into every clock gate cell, in the RTL and in a netlist alike. It
// takes scan_mode from the testbench's gate_tally block, found by an upward
// name, and never from the cell's own test enable, so that a gate whose test
// enable is cut still fails.
module trg_gate_check (
  input logic clk,
  input logic gated_clk
);

  int  count;
  int  misses;
  bit  armed;
  bit  expected;
  bit  rose;
  real edge_time;

  initial gate_tally.gates++;

  always @(posedge clk) begin
    expected  = armed && gate_tally.stimulus === 1'b1;
    edge_time = $realtime;
  end

  always @(posedge gated_clk)
    rose = 1'b1;

  // The latch follows scan_mode while clk is low, so an edge counts only when
  // scan_mode was 1 over the whole low phase before it. The gated clock is
  // judged at the next falling edge, which avoids a race with its rise.
  always @(negedge clk) begin
    if (expected) begin
      count++;
      if (!rose) begin
        if (misses == 0)
          $error("%m: gated clock held at the rising edge at %0.3f ns with scan_mode 1", edge_time);
        misses++;
        gate_tally.misses++;
      end
    end
    expected = 1'b0;
    rose     = 1'b0;
    armed    = gate_tally.stimulus === 1'b1;
  end

  always @(gate_tally.close) begin
    if (count < gate_tally.fewest)
      gate_tally.fewest = count;
    count = 0;
  end

endmodule

bind sg13g2_slgcp_1 trg_gate_check u_scan_check (
  .clk       (CLK),
  .gated_clk (GCLK)
);
