// ============================================================================
// trg_mbist_feeder.sv : memory test of one feeder's four SRAMs
// ============================================================================

module trg_mbist_feeder (
  input  logic         clk_acq,
  input  logic         rst_acq_n,
  input  logic         scan_mode,
  input  logic         start,
  input  logic [127:0] pair_lo,
  input  logic [127:0] pair_hi,
  output logic         blank,
  output logic         quiet,
  output logic         bist_enable,
  output logic         bist_memory_enable,
  output logic         bist_write,
  output logic         bist_read,
  output logic [5:0]   bist_addr,
  output logic [63:0]  bist_data,
  output logic [3:0]   fail
);

  logic test_clk;

  trg_clock_gate u_test_gate (
    .clk         (clk_acq),
    .enable      (start || blank),
    .test_enable (scan_mode),
    .gated_clk   (test_clk)
  );

  // --------------------------------------------------------------------------
  // Opening and closing
  // --------------------------------------------------------------------------

  // start is seen at edge c - 2 of the test's first cycle c. The feeder's
  // output is blanked for cycles c to c + 1,416, the functional memory enable
  // is held off at edges c to c + 1,411, and the BIST enable is 1 at edges
  // c + 1 to c + 1,410.
  logic [1:0] opening;
  logic [2:0] closing;
  logic       march_end;

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      opening     <= '0;
      closing     <= '0;
      blank       <= 1'b0;
      quiet       <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      opening <= {opening[0], start};

      if (march_end) begin
        closing <= 3'd1;
      end else if (closing != 3'd0) begin
        closing <= closing + 3'd1;
      end

      if (start) begin
        blank <= 1'b1;
      end else if (closing == 3'd7) begin
        blank <= 1'b0;
      end

      if (opening[0]) begin
        quiet <= 1'b1;
      end else if (closing == 3'd3) begin
        quiet <= 1'b0;
      end

      if (opening[1]) begin
        bist_enable <= 1'b1;
      end else if (closing == 3'd2) begin
        bist_enable <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // March C-
  // --------------------------------------------------------------------------

  // elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 r0 and an idle cycle; solid background, then checkerboard
  logic       marching;
  logic       checkerboard;
  logic [2:0] element;
  logic [5:0] count;
  logic       phase;
  logic       address_done;
  logic       element_done;

  assign address_done = element == 3'd0 || phase;
  assign element_done = address_done && count == 6'd63;
  assign march_end    = marching && element_done && element == 3'd5 && checkerboard;

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      marching     <= 1'b0;
      checkerboard <= 1'b0;
      element      <= '0;
      count        <= '0;
      phase        <= 1'b0;
    end else if (opening[1]) begin
      marching     <= 1'b1;
      checkerboard <= 1'b0;
      element      <= '0;
      count        <= '0;
      phase        <= 1'b0;
    end else if (marching) begin
      phase <= !address_done;
      if (address_done) begin
        count <= count + 6'd1;
      end
      if (element_done && element == 3'd5) begin
        element      <= '0;
        checkerboard <= 1'b1;
        marching     <= !checkerboard;
      end else if (element_done) begin
        element <= element + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation registers
  // --------------------------------------------------------------------------

  logic       read_step;
  logic       write_step;
  logic       inverse;
  logic [5:0] address;
  logic       data_even;
  logic       data_odd;

  assign read_step  = marching && element != 3'd0 && !phase;
  assign write_step = marching && (element == 3'd0 || (phase && element != 3'd5));
  assign address    = (element == 3'd3 || element == 3'd4) ? ~count : count;

  always_comb begin
    case (element)
      3'd1, 3'd3: inverse = phase;
      3'd2, 3'd4: inverse = !phase;
      default:    inverse = 1'b0;
    endcase
  end

  // the checkerboard's 0 has bit j = j[0] ^ address[0]
  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
      bist_addr          <= '0;
      data_even          <= 1'b0;
      data_odd           <= 1'b0;
    end else begin
      bist_memory_enable <= read_step || write_step;
      bist_write         <= write_step;
      bist_read          <= read_step;
      bist_addr          <= address;
      data_even          <= inverse ^ (checkerboard && address[0]);
      data_odd           <= inverse ^ (checkerboard && !address[0]);
    end
  end

  assign bist_data = {32{data_odd, data_even}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // The feeder's capture register takes the read data on the second edge
  // after the read. It is compared on the edge after that.
  logic [2:0]      read_line;
  logic [2:0][1:0] expected_line;
  logic [3:0]      mismatch;

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      read_line     <= '0;
      expected_line <= '0;
    end else begin
      read_line     <= {read_line[1:0], bist_read};
      expected_line <= {expected_line[1:0], data_odd, data_even};
    end
  end

  // The expected word holds one value on its even bits and one on its odd
  // bits, so each set is checked as all ones or all zeros.
  function automatic logic differs(input logic [63:0] word, input logic [1:0] expected);
    logic [31:0] even;
    logic [31:0] odd;
    for (int j = 0; j < 32; j++) begin
      even[j] = word[2 * j];
      odd[j]  = word[2 * j + 1];
    end
    return (expected[0] ? !(&even) : |even) || (expected[1] ? !(&odd) : |odd);
  endfunction

  // macro M = 2 * half + bank
  assign mismatch[0] = differs(pair_lo[63:0], expected_line[2]);
  assign mismatch[1] = differs(pair_lo[127:64], expected_line[2]);
  assign mismatch[2] = differs(pair_hi[63:0], expected_line[2]);
  assign mismatch[3] = differs(pair_hi[127:64], expected_line[2]);

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else if (read_line[2]) begin
      fail <= fail | mismatch;
    end
  end

endmodule
