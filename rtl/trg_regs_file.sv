// ============================================================================
// trg_regs_file.sv : clk_acq side of the register block
// ============================================================================

module trg_regs_file (
  input  logic            clk_acq,
  input  logic            rst_acq_n,
  input  logic            rst_reg_pin_n,
  input  logic            scan_mode,
  input  logic            access_request,
  input  logic [7:0]      access_addr,
  input  logic            access_we,
  input  logic [31:0]     access_wdata,
  output logic            access_ack,
  output logic [31:0]     access_rdata,
  output logic [8:0]      access_count,
  input  logic            armed,
  input  logic            pending,
  input  logic            log_settled,
  input  logic [31:0]     timebase_low,
  input  logic [15:0]     timebase_high,
  input  logic [8:0]      log_count,
  input  logic            log_full,
  output logic            timebase_read,
  output logic            cmd_write,
  output logic [18:0]     cmd_data,
  output logic            log_clear,
  output logic            cfg_write,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_data,
  output logic [3:0][6:0] deskew_shadow,
  output logic            reg_running,
  input  logic [15:0]     mbist_feeder_fail,
  input  logic [1:0]      mbist_log_fail,
  input  logic            mbist_finished,
  input  logic            mbist_aborted,
  output logic            mbist_start,
  output logic            mbist_running
);

  // --------------------------------------------------------------------------
  // Views of the clk_reg side
  // --------------------------------------------------------------------------

  logic reg_released;
  logic request_seen;

  trg_reset_sync u_reg_reset_view (
    .clk       (clk_acq),
    .rst_in_n  (rst_reg_pin_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_released)
  );

  trg_sync u_reg_running_sync (
    .clk   (clk_acq),
    .rst_n (rst_acq_n),
    .d     (reg_released),
    .q     (reg_running)
  );

  trg_sync u_request_sync (
    .clk   (clk_acq),
    .rst_n (rst_acq_n),
    .d     (access_request),
    .q     (request_seen)
  );

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic start;
  logic taken;
  logic copy_clk;

  // While clk_reg is in reset no access starts and the acknowledge is
  // cleared. A request that rises in that time is dropped.
  assign start = request_seen && !taken && !access_ack && reg_running;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      taken      <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      taken <= start;
      if (!reg_running) begin
        access_ack <= 1'b0;
      end else if (taken) begin
        access_ack <= 1'b1;
      end else if (!request_seen) begin
        access_ack <= 1'b0;
      end
    end
  end

  // Copies of the request are taken without reset on the edge that registers
  // the rise of the synchronized request, and hold until the next access.
  logic [7:0]  copy_addr;
  logic        copy_we;
  logic [31:0] copy_wdata;

  trg_clock_gate u_copy_gate (
    .clk         (clk_acq),
    .enable      (start),
    .test_enable (scan_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_addr  <= access_addr;
    copy_we    <= access_we;
    copy_wdata <= access_wdata;
  end

  // --------------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------------

  logic write_strobe;
  logic read_strobe;
  logic is_common_shadow;
  logic is_channel;

  assign write_strobe = taken && copy_we;
  assign read_strobe  = taken && !copy_we;

  assign is_common_shadow = copy_addr[7:4] == 4'h0 && ((copy_addr[3:0] >= 4'h5 && copy_addr[3:0] <= 4'h8) || copy_addr[3:0] == 4'hD);
  assign is_channel       = copy_addr[7:4] >= 4'h1 && copy_addr[7:4] <= 4'h4 && copy_addr[3:0] <= 4'h6;

  logic mbist_accept;

  // CMD writes are dropped while a memory test waits or runs. An accepted
  // start empties the log as LOG_CLEAR does.
  assign cfg_write     = write_strobe && (is_common_shadow || is_channel);
  assign cfg_addr      = copy_addr;
  assign cfg_data      = copy_wdata;
  assign cmd_write     = write_strobe && copy_addr == 8'h02 && !mbist_running;
  assign cmd_data      = copy_wdata[18:0];
  assign log_clear     = (write_strobe && copy_addr == 8'h0A) || mbist_accept;
  assign timebase_read = read_strobe && copy_addr == 8'h03;

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  logic [31:0] mbist_status;

  trg_regs_mbist u_mbist (
    .clk_acq      (clk_acq),
    .rst_acq_n    (rst_acq_n),
    .scan_mode    (scan_mode),
    .write        (write_strobe && copy_addr == 8'h0B),
    .write_start  (copy_wdata[16]),
    .write_target (copy_wdata[15:1]),
    .armed        (armed),
    .pending      (pending),
    .settled      (log_settled),
    .timebase     (timebase_low[15:0]),
    .feeder_fail  (mbist_feeder_fail),
    .log_fail     (mbist_log_fail),
    .log_finished (mbist_finished),
    .log_aborted  (mbist_aborted),
    .accept       (mbist_accept),
    .running      (mbist_running),
    .start        (mbist_start),
    .status       (mbist_status)
  );

  // --------------------------------------------------------------------------
  // Common shadow registers
  // --------------------------------------------------------------------------

  logic [1:0]  mode;
  logic [15:0] pattern_table;
  logic [31:0] pattern_min;
  logic [31:0] pattern_max;
  logic [3:0]  common_load;
  logic [3:0]  common_clk;

  for (genvar index = 0; index < 4; index++) begin : g_common_gate
    assign common_load[index] = write_strobe && copy_addr == 8'h05 + index;

    trg_clock_gate u_gate (
      .clk         (clk_acq),
      .enable      (common_load[index]),
      .test_enable (scan_mode),
      .gated_clk   (common_clk[index])
    );
  end

  always_ff @(posedge common_clk[0] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      mode <= '0;
    end else begin
      mode <= copy_wdata[1:0];
    end
  end

  always_ff @(posedge common_clk[1] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      pattern_table <= '0;
    end else begin
      pattern_table <= copy_wdata[15:0];
    end
  end

  always_ff @(posedge common_clk[2] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      pattern_min <= '0;
    end else begin
      pattern_min <= copy_wdata;
    end
  end

  always_ff @(posedge common_clk[3] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      pattern_max <= '0;
    end else begin
      pattern_max <= copy_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Holdoff shadow
  // --------------------------------------------------------------------------

  // One clock gate per byte keeps every gated clock within the tree's
  // fanout limit of eight.
  logic [31:0] holdoff;
  logic        holdoff_load;
  logic [3:0]  holdoff_clk;

  assign holdoff_load = write_strobe && copy_addr == 8'h0D;

  for (genvar part = 0; part < 4; part++) begin : g_holdoff
    trg_clock_gate u_gate (
      .clk         (clk_acq),
      .enable      (holdoff_load),
      .test_enable (scan_mode),
      .gated_clk   (holdoff_clk[part])
    );

    always_ff @(posedge holdoff_clk[part] or negedge rst_acq_n) begin
      if (!rst_acq_n) begin
        holdoff[8*part +: 8] <= '0;
      end else begin
        holdoff[8*part +: 8] <= copy_wdata[8*part +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Channel blocks
  // --------------------------------------------------------------------------

  logic [3:0][31:0] channel_data;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    trg_regs_channel u_channel (
      .clk_acq   (clk_acq),
      .rst_acq_n (rst_acq_n),
      .scan_mode (scan_mode),
      .write     (write_strobe && copy_addr[7:4] == 4'(channel + 1)),
      .offset    (copy_addr[3:0]),
      .data      (copy_wdata),
      .read_data (channel_data[channel]),
      .deskew    (deskew_shadow[channel])
    );
  end

  // --------------------------------------------------------------------------
  // Read data and count
  // --------------------------------------------------------------------------

  logic [31:0] common_value;
  logic [31:0] read_value;
  logic        hold_clk;

  always_comb begin
    case (copy_addr[3:0])
      4'h1:    common_value = {29'd0, log_full, pending, armed};
      4'h3:    common_value = timebase_low;
      4'h4:    common_value = {16'd0, timebase_high};
      4'h5:    common_value = {30'd0, mode};
      4'h6:    common_value = {16'd0, pattern_table};
      4'h7:    common_value = pattern_min;
      4'h8:    common_value = pattern_max;
      4'h9:    common_value = {23'd0, log_count};
      4'hC:    common_value = mbist_status;
      4'hD:    common_value = holdoff;
      default: common_value = '0;
    endcase
  end

  always_comb begin
    case (copy_addr[7:4])
      4'h0:    read_value = common_value;
      4'h1:    read_value = channel_data[0];
      4'h2:    read_value = channel_data[1];
      4'h3:    read_value = channel_data[2];
      4'h4:    read_value = channel_data[3];
      default: read_value = '0;
    endcase
  end

  // Read data and count are held without reset until the next access. Every
  // access returns the count, for the copy kept on the clk_reg side.
  trg_clock_gate u_hold_gate (
    .clk         (clk_acq),
    .enable      (taken),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_rdata <= read_value;
    access_count <= log_count;
  end

endmodule
