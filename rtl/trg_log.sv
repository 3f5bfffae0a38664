// ============================================================================
// trg_log.sv : event log of 256 trigger records
// ============================================================================

module trg_log (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        scan_mode,
  input  logic        trig_valid,
  input  logic [47:0] trig_cycle,
  input  logic [3:0]  trig_lane,
  input  logic [4:0]  trig_frac,
  input  logic [1:0]  trig_kind,
  input  logic [1:0]  trig_channel,
  input  logic        trig_overrun,
  input  logic        clear,
  output logic [8:0]  count,
  output logic        full,
  input  logic        clk_reg,
  input  logic        pass_reset_n,
  input  logic [1:0]  read_enable,
  input  logic [7:0]  read_index,
  output logic [63:0] read_data,
  input  logic        mbist_start,
  input  logic        mbist_running,
  input  logic        reg_running,
  output logic [1:0]  mbist_fail,
  output logic        mbist_finished,
  output logic        mbist_aborted,
  input  logic        arm_mark,
  output logic        settled
);

  // --------------------------------------------------------------------------
  // Record count
  // --------------------------------------------------------------------------

  logic accept;

  // a clear in the same cycle as a trigger makes that trigger record 0
  assign full   = count[8];
  assign accept = trig_valid && (clear || !full);

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {8'd0, trig_valid};
    end else begin
      count <= count + {8'd0, accept};
    end
  end

  // --------------------------------------------------------------------------
  // Quiet time before a memory test
  // --------------------------------------------------------------------------

  // STATUS.armed follows an ARM only once the merge reaches its cycle, about
  // 20 cycles after pending falls, and a trigger takes a cycle to reach the
  // log. A memory test start is refused for 32 cycles after either, so that
  // no trigger is issued or logged during a test.
  logic [4:0] settle_count;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      settle_count <= '0;
    end else if (arm_mark || trig_valid) begin
      settle_count <= 5'd31;
    end else if (!settled) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  assign settled = settle_count == 5'd0 && !arm_mark && !trig_valid;

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  // The trig_ registers sit at the north edge and the log SRAMs in the
  // southwest leg, so the record is registered once beside the SRAMs.
  logic        record_clk;
  logic        write_valid;
  logic [7:0]  write_index;
  logic [61:0] write_record;

  trg_clock_gate u_record_gate (
    .clk         (clk_acq),
    .enable      (trig_valid),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge record_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      write_index  <= '0;
      write_record <= '0;
    end else begin
      write_index  <= count[7:0] & {8{!clear}};
      write_record <= {trig_overrun, trig_channel, trig_kind, trig_frac, trig_lane, trig_cycle};
    end
  end

  // --------------------------------------------------------------------------
  // Record memory
  // --------------------------------------------------------------------------

  logic        write_quiet;
  logic        write_bist_enable;
  logic        write_bist_memory_enable;
  logic        write_bist_write;
  logic        write_bist_read;
  logic [7:0]  write_bist_addr;
  logic [31:0] write_bist_data;
  logic [31:0] low_bist_rdata;
  logic [31:0] high_bist_rdata;
  logic        read_quiet;
  logic        read_bist_enable;
  logic        read_bist_read;
  logic [7:0]  read_bist_addr;

  trg_sram_tp256x32 u_low_sram (
    .scan_mode                (scan_mode),
    .write_clk                (clk_acq),
    .write_enable             (write_valid),
    .write_addr               (write_index),
    .write_data               (write_record[31:0]),
    .write_quiet              (write_quiet),
    .write_bist_enable        (write_bist_enable),
    .write_bist_memory_enable (write_bist_memory_enable),
    .write_bist_write         (write_bist_write),
    .write_bist_read          (write_bist_read),
    .write_bist_addr          (write_bist_addr),
    .write_bist_data          (write_bist_data),
    .write_bist_rdata         (low_bist_rdata),
    .read_clk                 (clk_reg),
    .read_enable              (read_enable[0]),
    .read_addr                (read_index),
    .read_data                (read_data[31:0]),
    .read_quiet               (read_quiet),
    .read_bist_enable         (read_bist_enable),
    .read_bist_read           (read_bist_read),
    .read_bist_addr           (read_bist_addr)
  );

  trg_sram_tp256x32 u_high_sram (
    .scan_mode                (scan_mode),
    .write_clk                (clk_acq),
    .write_enable             (write_valid),
    .write_addr               (write_index),
    .write_data               ({2'b00, write_record[61:32]}),
    .write_quiet              (write_quiet),
    .write_bist_enable        (write_bist_enable),
    .write_bist_memory_enable (write_bist_memory_enable),
    .write_bist_write         (write_bist_write),
    .write_bist_read          (write_bist_read),
    .write_bist_addr          (write_bist_addr),
    .write_bist_data          (write_bist_data),
    .write_bist_rdata         (high_bist_rdata),
    .read_clk                 (clk_reg),
    .read_enable              (read_enable[1]),
    .read_addr                (read_index),
    .read_data                (read_data[63:32]),
    .read_quiet               (read_quiet),
    .read_bist_enable         (read_bist_enable),
    .read_bist_read           (read_bist_read),
    .read_bist_addr           (read_bist_addr)
  );

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------

  logic       pass_request;
  logic       pass_acknowledge;
  logic [1:0] pass_fail;

  trg_mbist_log u_mbist (
    .clk_acq            (clk_acq),
    .rst_acq_n          (rst_acq_n),
    .scan_mode          (scan_mode),
    .start              (mbist_start),
    .running            (mbist_running),
    .reg_running        (reg_running),
    .quiet              (write_quiet),
    .bist_enable        (write_bist_enable),
    .bist_memory_enable (write_bist_memory_enable),
    .bist_write         (write_bist_write),
    .bist_read          (write_bist_read),
    .bist_addr          (write_bist_addr),
    .bist_data          (write_bist_data),
    .low_read_data      (low_bist_rdata),
    .high_read_data     (high_bist_rdata),
    .pass_request       (pass_request),
    .pass_acknowledge   (pass_acknowledge),
    .pass_fail          (pass_fail),
    .fail               (mbist_fail),
    .finished           (mbist_finished),
    .aborted            (mbist_aborted)
  );

  trg_mbist_pass u_pass (
    .clk_reg        (clk_reg),
    .rst_reg_n      (pass_reset_n),
    .scan_mode      (scan_mode),
    .request        (pass_request),
    .acknowledge    (pass_acknowledge),
    .fail           (pass_fail),
    .quiet          (read_quiet),
    .bist_enable    (read_bist_enable),
    .bist_read      (read_bist_read),
    .bist_addr      (read_bist_addr),
    .low_read_data  (read_data[31:0]),
    .high_read_data (read_data[63:32])
  );

endmodule
