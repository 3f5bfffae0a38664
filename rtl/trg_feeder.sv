// ============================================================================
// trg_feeder.sv : deskew delay line of one channel
// ============================================================================

module trg_feeder (
  input  logic         clk_acq,
  input  logic         rst_acq_n,
  input  logic         scan_mode,
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         apply,
  input  logic [6:0]   apply_deskew,
  output logic [127:0] word_data,
  output logic         word_valid,
  input  logic         mbist_start,
  output logic [3:0]   mbist_fail
);

  // --------------------------------------------------------------------------
  // Input register and pair hold
  // --------------------------------------------------------------------------

  logic [127:0] sample_data;
  logic         sample_valid;
  logic [127:0] held_data;
  logic         held_valid;
  logic         odd_edge;
  logic         hold_clk;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      sample_data  <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_data  <= smp_data;
      sample_valid <= smp_valid;
    end
  end

  // the older word of a pair, loaded on odd edges only
  trg_clock_gate u_hold_gate (
    .clk         (clk_acq),
    .enable      (odd_edge),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      held_data  <= '0;
      held_valid <= 1'b0;
    end else begin
      held_data  <= sample_data;
      held_valid <= sample_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Deskew of the cycles ahead
  // --------------------------------------------------------------------------

  // deskew_line[k] holds the deskew of cycle t + 7 - k between edges t and
  // t + 1. The apply strobe is sampled at edge T - 7 for a change at cycle T.
  logic [6:0] deskew_line [0:4];

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      for (int k = 0; k < 5; k++) begin
        deskew_line[k] <= '0;
      end
    end else begin
      if (apply) begin
        deskew_line[0] <= apply_deskew;
      end
      for (int k = 1; k < 5; k++) begin
        deskew_line[k] <= deskew_line[k - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // SRAM schedule and addresses
  // --------------------------------------------------------------------------

  // odd_edge is 1 ahead of each odd edge after reset, which reads. Even
  // edges write the pair at write_address.
  logic [5:0] write_address;
  logic [5:0] lo_address;
  logic [5:0] hi_address;
  logic [5:0] lo_pairs;
  logic [5:0] hi_pairs;
  logic [5:0] lo_read_address;
  logic [5:0] hi_read_address;

  // A read at edge r feeds cycles r + 4 to r + 6. The low half serves cycle
  // r + 4 at even deskew or r + 5 at odd deskew, the high half cycle r + 5 at
  // even deskew or r + 6 at odd deskew. Where a half would serve two cycles of
  // different deskew, the later one is blanked, so each half is addressed by
  // the deskew of its earlier cycle. Around a change the halves can therefore
  // come from different pairs.
  assign lo_pairs = deskew_line[1][6:1];
  assign hi_pairs = deskew_line[0][6:1];

  assign lo_read_address = write_address - lo_pairs;
  assign hi_read_address = write_address - hi_pairs;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      odd_edge      <= 1'b0;
      write_address <= '0;
      lo_address    <= '0;
      hi_address    <= '0;
    end else begin
      odd_edge <= !odd_edge;
      if (odd_edge) begin
        lo_address <= write_address;
        hi_address <= write_address;
      end else begin
        write_address <= write_address + 6'd1;
        lo_address    <= lo_read_address;
        hi_address    <= hi_read_address;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair memory
  // --------------------------------------------------------------------------

  logic [127:0] lo_read_data;
  logic [127:0] hi_read_data;
  logic         test_blank;
  logic         test_quiet;
  logic         bist_enable;
  logic         bist_memory_enable;
  logic         bist_write;
  logic         bist_read;
  logic [5:0]   bist_addr;
  logic [63:0]  bist_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    trg_sram_sp64x64 u_lo_sram (
      .clk                (clk_acq),
      .scan_mode          (scan_mode),
      .enable             (1'b1),
      .write              (!odd_edge),
      .read               (odd_edge),
      .addr               (lo_address),
      .wdata              (held_data[64 * bank +: 64]),
      .rdata              (lo_read_data[64 * bank +: 64]),
      .quiet              (test_quiet),
      .bist_enable        (bist_enable),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_addr          (bist_addr),
      .bist_wdata         (bist_data)
    );

    trg_sram_sp64x64 u_hi_sram (
      .clk                (clk_acq),
      .scan_mode          (scan_mode),
      .enable             (1'b1),
      .write              (!odd_edge),
      .read               (odd_edge),
      .addr               (hi_address),
      .wdata              (sample_data[64 * bank +: 64]),
      .rdata              (hi_read_data[64 * bank +: 64]),
      .quiet              (test_quiet),
      .bist_enable        (bist_enable),
      .bist_memory_enable (bist_memory_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_addr          (bist_addr),
      .bist_wdata         (bist_data)
    );
  end

  // Valid bits beside the SRAMs, read like them. The memory test overwrites
  // every word, so its quiet span writes and reads them as 0.
  logic [1:0] valid_file [0:63];
  logic       lo_read_valid;
  logic       hi_read_valid;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      for (int entry = 0; entry < 64; entry++) begin
        valid_file[entry] <= 2'b00;
      end
      lo_read_valid <= 1'b0;
      hi_read_valid <= 1'b0;
    end else if (odd_edge) begin
      lo_read_valid <= valid_file[lo_address][0] && !test_quiet;
      hi_read_valid <= valid_file[hi_address][1] && !test_quiet;
    end else begin
      valid_file[write_address] <= {sample_valid, held_valid} & {2{!test_quiet}};
    end
  end

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  logic         macro_read;
  logic         read_one_before;
  logic         read_two_before;
  logic         capture_clk;
  logic [127:0] pair_lo;
  logic [127:0] pair_hi;
  logic [1:0]   pair_valid;
  logic [127:0] late_hi;
  logic         late_valid;

  // functional reads stop through the memory test, whose reads fall on even
  // edges
  assign macro_read = (odd_edge && !test_quiet) || bist_read;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      read_one_before <= 1'b0;
      read_two_before <= 1'b0;
    end else begin
      read_one_before <= macro_read;
      read_two_before <= read_one_before;
    end
  end

  // The SRAM clock-to-output is 5.2 to 5.5 ns at the slow corner, so its data
  // is captured on the second edge after the read under a 2-cycle multicycle
  // path. The high half is held one capture longer for odd deskew.
  trg_clock_gate u_capture_gate (
    .clk         (clk_acq),
    .enable      (read_two_before),
    .test_enable (scan_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      pair_lo    <= '0;
      pair_hi    <= '0;
      pair_valid <= 2'b00;
      late_hi    <= '0;
      late_valid <= 1'b0;
    end else begin
      pair_lo    <= lo_read_data;
      pair_hi    <= hi_read_data;
      pair_valid <= {hi_read_valid, lo_read_valid};
      late_hi    <= pair_hi;
      late_valid <= pair_valid[1];
    end
  end

  // multicycle check: a capture follows a read by two edges, none between
  always_ff @(posedge clk_acq) begin
    if (rst_acq_n && read_two_before) begin
      capture_after_read: assert (!read_one_before && (odd_edge || bist_enable));
    end
  end

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  trg_mbist_feeder u_mbist (
    .clk_acq            (clk_acq),
    .rst_acq_n          (rst_acq_n),
    .scan_mode          (scan_mode),
    .start              (mbist_start),
    .pair_lo            (pair_lo),
    .pair_hi            (pair_hi),
    .blank              (test_blank),
    .quiet              (test_quiet),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .fail               (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Output select and seam blanking
  // --------------------------------------------------------------------------

  logic       select_lo;
  logic       select_hi;
  logic       select_late;
  logic [7:0] next_delta;
  logic [7:0] delta;
  logic [6:0] blank_count;
  logic [6:0] blank_left;
  logic [7:0] blank_sum;

  // one-hot select of cycle t + 3, by the parity of the cycle and its deskew
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      select_lo   <= 1'b0;
      select_hi   <= 1'b0;
      select_late <= 1'b0;
    end else begin
      select_lo   <= deskew_line[4][0] ^ odd_edge;
      select_hi   <= !deskew_line[4][0] && !odd_edge;
      select_late <= deskew_line[4][0] && odd_edge;
    end
  end

  // The blanking count of cycle t + 3 grows by the signed deskew change of
  // that cycle, and is at least 1 after a decrease. It never exceeds the
  // larger of the deskew and 1, so 7 bits hold it.
  assign next_delta = {1'b0, deskew_line[3]} - {1'b0, deskew_line[4]};
  assign blank_left = blank_count - {6'd0, blank_count != 7'd0};
  assign blank_sum  = {1'b0, blank_left} + delta;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      delta       <= '0;
      blank_count <= '0;
    end else begin
      delta <= next_delta;
      if (delta[7] && (blank_sum[7] || blank_sum == 8'd0)) begin
        blank_count <= 7'd1;
      end else begin
        blank_count <= blank_sum[6:0];
      end
    end
  end

  logic         chosen_valid;
  logic         live;
  logic [127:0] chosen_data;

  // A memory test from cycle c blanks cycles c to c + 1,416, whose words were
  // all sampled before edge c + 1,410. Later words come through the valid
  // bits, which the test has cleared.
  assign chosen_valid = (select_lo && pair_valid[0])
                      | (select_hi && pair_valid[1])
                      | (select_late && late_valid);
  assign live         = chosen_valid && blank_count == 7'd0 && !test_blank;

  assign chosen_data = ({128{select_lo}} & pair_lo)
                     | ({128{select_hi}} & pair_hi)
                     | ({128{select_late}} & late_hi);

  // a word that is not valid leaves as 0, never as unread SRAM contents
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      word_data  <= '0;
      word_valid <= 1'b0;
    end else begin
      word_data  <= chosen_data & {128{live}};
      word_valid <= live;
    end
  end

endmodule
