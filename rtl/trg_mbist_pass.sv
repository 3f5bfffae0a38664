// ============================================================================
// trg_mbist_pass.sv : read pass of the log SRAMs through port B
// ============================================================================

module trg_mbist_pass (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        scan_mode,
  input  logic        request,
  output logic        acknowledge,
  output logic [1:0]  fail,
  output logic        quiet,
  output logic        bist_enable,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  input  logic [31:0] low_read_data,
  input  logic [31:0] high_read_data
);

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------

  logic request_seen;

  trg_sync u_request_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (request),
    .q     (request_seen)
  );

  // The synchronizer reads 0 for two edges after a reset, whatever the
  // request is. A pass therefore starts only after the request has been seen
  // low from the third edge on, so that a request left high across a reset
  // never starts one.
  logic       active;
  logic [1:0] settled;
  logic       ready;
  logic       begin_pass;
  logic       pass_clk;

  assign begin_pass = ready && request_seen && !active && !acknowledge;

  trg_clock_gate u_pass_gate (
    .clk         (clk_reg),
    .enable      (!ready || request_seen || active || acknowledge),
    .test_enable (scan_mode),
    .gated_clk   (pass_clk)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // step runs from 510 at edge k, the pass's first quiet edge, so that it
  // holds the address of the read at each of edges k + 2 to k + 257.
  logic [8:0] step;
  logic [8:0] next_step;
  logic       second;

  assign next_step = step + 9'd1;

  always_ff @(posedge pass_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      settled     <= '0;
      ready       <= 1'b0;
      active      <= 1'b0;
      step        <= '0;
      quiet       <= 1'b0;
      bist_enable <= 1'b0;
      bist_read   <= 1'b0;
      acknowledge <= 1'b0;
      second      <= 1'b0;
    end else begin
      settled <= {settled[0], 1'b1};
      if (settled[1] && !request_seen) begin
        ready <= 1'b1;
      end

      if (begin_pass) begin
        active <= 1'b1;
        step   <= 9'd510;
      end else if (active) begin
        step <= next_step;
      end

      bist_read <= active && !next_step[8];

      if (begin_pass) begin
        quiet <= 1'b1;
      end else if (active && step == 9'd257) begin
        quiet <= 1'b0;
      end

      if (active && step == 9'd510) begin
        bist_enable <= 1'b1;
      end else if (active && step == 9'd256) begin
        bist_enable <= 1'b0;
      end

      if (active && step == 9'd258) begin
        active      <= 1'b0;
        acknowledge <= 1'b1;
        second      <= !second;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign bist_addr = step[7:0];

  // --------------------------------------------------------------------------
  // Capture and compare
  // --------------------------------------------------------------------------

  // Port B reads once a clk_reg cycle, its data is captured on the next edge
  // and compared on the edge after.
  logic        capture_pending;
  logic        compare_pending;
  logic        capture_clk;
  logic [31:0] low_word;
  logic [31:0] high_word;

  always_ff @(posedge pass_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      capture_pending <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
      capture_pending <= bist_read;
      compare_pending <= capture_pending;
    end
  end

  trg_clock_gate u_capture_gate (
    .clk         (clk_reg),
    .enable      (capture_pending),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      low_word  <= '0;
      high_word <= '0;
    end else begin
      low_word  <= low_read_data;
      high_word <= high_read_data;
    end
  end

  // the word read two edges earlier: a, a, a, a in the first pass, its
  // inverse in the second
  logic [7:0] expected;

  assign expected = (step[7:0] - 8'd2) ^ {8{second}};

  // bit j of the expected word is bit j mod 8 of its byte, so the four bits
  // of each position are checked as all ones or all zeros
  function automatic logic differs(input logic [31:0] word, input logic [7:0] byte_value);
    logic [3:0] group;
    logic       found;
    found = 1'b0;
    for (int j = 0; j < 8; j++) begin
      group = {word[j + 24], word[j + 16], word[j + 8], word[j]};
      found = found || (byte_value[j] ? !(&group) : |group);
    end
    return found;
  endfunction

  // The fail bits cross to clk_acq while the acknowledge is up. They are held
  // without reset, so that a reset of either domain leaves them as they were.
  always_ff @(posedge pass_clk) begin
    if (active && step == 9'd510) begin
      fail <= '0;
    end else if (compare_pending) begin
      fail <= fail | {differs(high_word, expected), differs(low_word, expected)};
    end
  end

endmodule
