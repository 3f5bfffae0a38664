// ============================================================================
// trg_mbist_log.sv : memory test of the log SRAMs through port A
// ============================================================================

module trg_mbist_log (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        scan_mode,
  input  logic        start,
  input  logic        running,
  input  logic        reg_running,
  output logic        quiet,
  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_data,
  input  logic [31:0] low_read_data,
  input  logic [31:0] high_read_data,
  output logic        pass_request,
  input  logic        pass_acknowledge,
  input  logic [1:0]  pass_fail,
  output logic [1:0]  fail,
  output logic        finished,
  output logic        aborted
);

  // running covers the wait for the test's cycle, so a clk_reg reset in that
  // time is kept as an abort too
  logic test_clk;

  trg_clock_gate u_test_gate (
    .clk         (clk_acq),
    .enable      (running || aborted),
    .test_enable (scan_mode),
    .gated_clk   (test_clk)
  );

  // --------------------------------------------------------------------------
  // Abort and pass acknowledge
  // --------------------------------------------------------------------------

  logic acknowledge_seen;

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      aborted <= 1'b0;
    end else begin
      aborted <= running && (aborted || !reg_running);
    end
  end

  trg_sync u_acknowledge_sync (
    .clk   (test_clk),
    .rst_n (rst_acq_n),
    .d     (pass_acknowledge),
    .q     (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Opening and closing
  // --------------------------------------------------------------------------

  // start is seen at edge c - 2. The functional enable of port A is held off
  // from edge c, and its BIST enable is 1 from edge c + 1 until the port is
  // closed after the second pass.
  logic [1:0] opening;
  logic [1:0] closing;
  logic       close;

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      opening     <= '0;
      closing     <= '0;
      quiet       <= 1'b0;
      bist_enable <= 1'b0;
      finished    <= 1'b0;
    end else begin
      opening  <= {opening[0], start};
      closing  <= {closing[0], close};
      finished <= closing[1];

      if (opening[0]) begin
        quiet <= 1'b1;
      end else if (closing[1]) begin
        quiet <= 1'b0;
      end

      if (opening[1]) begin
        bist_enable <= 1'b1;
      end else if (closing[0]) begin
        bist_enable <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Elements 0 to 5 are March C- as in the feeders, on the solid background
  // and then the checkerboard. Element 6 writes the address words and element
  // 7 hands over to the pass. Both run twice, the second time with the
  // inverse words.
  logic       sequencing;
  logic       checkerboard;
  logic       second;
  logic [2:0] element;
  logic [7:0] count;
  logic       phase;
  logic       address_done;
  logic       element_done;
  logic       take;
  logic       leave;

  assign address_done = element == 3'd0 || element == 3'd6 || phase;
  assign element_done = address_done && count == 8'd255;

  // A hand-over ends once the acknowledge is seen low again. An abort
  // withdraws the request at once and waits only for that.
  assign take  = pass_request && acknowledge_seen;
  assign leave = element == 3'd7 && !pass_request && !acknowledge_seen && (phase || aborted);
  assign close = sequencing && leave && (second || aborted);

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      sequencing   <= 1'b0;
      checkerboard <= 1'b0;
      second       <= 1'b0;
      element      <= '0;
      count        <= '0;
      phase        <= 1'b0;
      pass_request <= 1'b0;
    end else if (opening[1]) begin
      sequencing   <= 1'b1;
      checkerboard <= 1'b0;
      second       <= 1'b0;
      element      <= '0;
      count        <= '0;
      phase        <= 1'b0;
      pass_request <= 1'b0;
    end else if (sequencing && element == 3'd7) begin
      if (aborted) begin
        pass_request <= 1'b0;
      end else if (!phase && !pass_request) begin
        pass_request <= 1'b1;
      end else if (take) begin
        pass_request <= 1'b0;
        phase        <= 1'b1;
      end
      if (close) begin
        sequencing <= 1'b0;
      end else if (leave) begin
        second  <= 1'b1;
        element <= 3'd6;
        phase   <= 1'b0;
      end
    end else if (sequencing) begin
      phase <= !address_done;
      if (address_done) begin
        count <= count + 8'd1;
      end
      if (element_done && element == 3'd5 && !checkerboard) begin
        element      <= '0;
        checkerboard <= 1'b1;
      end else if (element_done) begin
        element <= element + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation registers
  // --------------------------------------------------------------------------

  logic       march;
  logic       read_step;
  logic       write_step;
  logic       inverse;
  logic [7:0] address;
  logic [7:0] data_byte;
  logic [7:0] next_byte;

  assign march      = sequencing && element <= 3'd5;
  assign read_step  = march && element != 3'd0 && !phase;
  assign write_step = sequencing && (element == 3'd0 || element == 3'd6 || (phase && element >= 3'd1 && element <= 3'd4));
  assign address    = (element == 3'd3 || element == 3'd4) ? ~count : count;

  always_comb begin
    case (element)
      3'd1, 3'd3: inverse = phase;
      3'd2, 3'd4: inverse = !phase;
      3'd6:       inverse = second;
      default:    inverse = 1'b0;
    endcase
  end

  // address word bytes, or the checkerboard's 0 with bit j = j[0] ^ address[0]
  always_comb begin
    if (element == 3'd6) begin
      next_byte = count ^ {8{inverse}};
    end else begin
      next_byte = {4{inverse ^ (checkerboard && !address[0]), inverse ^ (checkerboard && address[0])}};
    end
  end

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
      bist_addr          <= '0;
      data_byte          <= '0;
    end else begin
      bist_memory_enable <= read_step || write_step;
      bist_write         <= write_step;
      bist_read          <= read_step;
      bist_addr          <= address;
      data_byte          <= next_byte;
    end
  end

  assign bist_data = {4{data_byte}};

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic [2:0]      read_line;
  logic [2:0][1:0] expected_line;
  logic            capture_clk;
  logic [31:0]     low_word;
  logic [31:0]     high_word;

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      read_line     <= '0;
      expected_line <= '0;
    end else begin
      read_line     <= {read_line[1:0], bist_read};
      expected_line <= {expected_line[1:0], data_byte[1:0]};
    end
  end

  // Port A's clock-to-output is as long as the feeder macros', so its data is
  // captured on the second edge after the read under the same 2-cycle
  // multicycle path.
  trg_clock_gate u_capture_gate (
    .clk         (clk_acq),
    .enable      (read_line[1]),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      low_word  <= '0;
      high_word <= '0;
    end else begin
      low_word  <= low_read_data;
      high_word <= high_read_data;
    end
  end

  // multicycle check: a capture follows a read by two edges, none between
  always_ff @(posedge clk_acq) begin
    if (read_line[1]) begin
      capture_after_read: assert (!read_line[0] && bist_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic [1:0] mismatch;

  // The expected word holds one value on its even bits and one on its odd
  // bits, so each set is checked as all ones or all zeros.
  function automatic logic differs(input logic [31:0] word, input logic [1:0] expected);
    logic [15:0] even;
    logic [15:0] odd;
    for (int j = 0; j < 16; j++) begin
      even[j] = word[2 * j];
      odd[j]  = word[2 * j + 1];
    end
    return (expected[0] ? !(&even) : |even) || (expected[1] ? !(&odd) : |odd);
  endfunction

  assign mismatch[0] = differs(low_word, expected_line[2]);
  assign mismatch[1] = differs(high_word, expected_line[2]);

  always_ff @(posedge test_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      fail <= '0;
    end else if (start) begin
      fail <= '0;
    end else begin
      fail <= fail | (mismatch & {2{read_line[2]}}) | (pass_fail & {2{take}});
    end
  end

endmodule
