// ============================================================================
// trg_regs_host.sv : register port side of the register block
// ============================================================================

module trg_regs_host (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_acq_pin_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_request,
  output logic [7:0]  access_addr,
  output logic        access_we,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic [8:0]  access_count,
  output logic [1:0]  log_read_enable,
  output logic [7:0]  log_read_index,
  input  logic [63:0] log_read_data,
  output logic        ack_reset_n
);

  localparam logic [31:0] ID_VALUE = 32'h4257_5447;

  // --------------------------------------------------------------------------
  // Views of the clk_acq side
  // --------------------------------------------------------------------------

  logic acq_released;
  logic acq_running;
  logic ack_seen;
  logic ack_copy;
  logic ack_valid;

  trg_reset_sync u_acq_reset_view (
    .clk       (clk_reg),
    .rst_in_n  (rst_acq_pin_n),
    .scan_mode (scan_mode),
    .rst_out_n (acq_released)
  );

  trg_sync u_acq_running_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (acq_released),
    .q     (acq_running)
  );

  // The acknowledge synchronizer and its copy are cleared the moment either
  // domain enters reset, and released on clk_reg. An acknowledge caught in
  // the synchronizer when clk_acq enters reset is then never taken, even
  // while the running view still lags. The request stays raised, and the
  // access is carried out again on the reset state once clk_acq leaves
  // reset. The memory test's pass is cleared by the same reset.
  trg_reset_sync u_ack_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n & rst_acq_pin_n),
    .scan_mode (scan_mode),
    .rst_out_n (ack_reset_n)
  );

  trg_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (ack_reset_n),
    .d     (access_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge clk_reg or negedge ack_reset_n) begin
    if (!ack_reset_n) begin
      ack_copy <= 1'b0;
    end else begin
      ack_copy <= ack_seen && acq_running;
    end
  end

  assign ack_valid = ack_copy && acq_running;

  // --------------------------------------------------------------------------
  // Request hold
  // --------------------------------------------------------------------------

  logic        busy;
  logic        accept;
  logic        hold_clk;
  logic [15:0] host_addr;
  logic        host_we;
  logic [31:0] host_wdata;

  assign accept = reg_req && !busy && !reg_ack;

  // no reset, so that a reset of clk_reg leaves an access in flight intact
  trg_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    host_addr  <= reg_addr;
    host_we    <= reg_we;
    host_wdata <= reg_wdata;
  end

  assign access_addr  = host_addr[7:0];
  assign access_we    = host_we;
  assign access_wdata = host_wdata;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic is_id;
  logic is_log;
  logic is_common;
  logic is_channel;
  logic is_acq;
  logic is_count_clear;

  assign is_id          = host_addr == 16'h0000;
  assign is_log         = host_addr[15:9] == 7'b0001_000;
  assign is_common      = host_addr[15:4] == 12'h000 && host_addr[3:0] != 4'h0 && host_addr[3:0] <= 4'hD;
  assign is_channel     = host_addr[15:8] == 8'h00 && host_addr[7:4] >= 4'h1 && host_addr[7:4] <= 4'h4 && host_addr[3:0] <= 4'h6;
  assign is_acq         = is_common || is_channel;
  assign is_count_clear = (host_addr == 16'h000A || host_addr == 16'h000B) && host_we;

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------

  logic        serving;
  logic        local_step;
  logic        fetched;
  logic        log_fetch;
  logic        launch;
  logic        complete_local;
  logic        complete_acq;
  logic        finish;
  logic [8:0]  count_copy;
  logic [31:0] log_word;
  logic [31:0] local_data;

  assign serving = busy && !reg_ack;

  // A log read at or above the count copy never enables port B, so it never
  // meets the write of the same record.
  assign log_fetch       = serving && !local_step && is_log && !host_we && {1'b0, host_addr[8:1]} < count_copy;
  assign log_read_enable = {log_fetch && host_addr[0], log_fetch && !host_addr[0]};
  assign log_read_index  = host_addr[8:1];

  assign log_word   = host_addr[0] ? log_read_data[63:32] : log_read_data[31:0];
  assign local_data = ({32{fetched}} & log_word) | ({32{is_id && !host_we}} & ID_VALUE);

  // a new request waits until the previous acknowledge has been seen low
  assign launch         = serving && is_acq && !access_request && !ack_seen && acq_running;
  assign complete_acq   = serving && access_request && ack_valid;
  assign complete_local = serving && !is_acq && local_step;
  assign finish         = reg_ack && !reg_req;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      busy           <= 1'b0;
      local_step     <= 1'b0;
      fetched        <= 1'b0;
      access_request <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      local_step <= serving && !is_acq && !local_step;
      fetched    <= log_fetch;
      if (launch) begin
        access_request <= 1'b1;
      end else if (complete_acq) begin
        access_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (complete_local) begin
      reg_ack   <= 1'b1;
      reg_rdata <= local_data;
    end else if (complete_acq) begin
      reg_ack   <= 1'b1;
      reg_rdata <= access_rdata & {32{!host_we}};
    end else if (finish) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Log count copy
  // --------------------------------------------------------------------------

  // The copy may lag the record count but never leads it. The count that
  // a LOG_CLEAR or MBIST_CTRL access brings back was sampled at the edge
  // that may clear it, so that access leaves the copy at 0.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      count_copy <= '0;
    end else if (!acq_running) begin
      count_copy <= '0;
    end else if (complete_acq) begin
      count_copy <= is_count_clear ? '0 : access_count;
    end else if (launch && is_count_clear) begin
      count_copy <= '0;
    end
  end

endmodule
