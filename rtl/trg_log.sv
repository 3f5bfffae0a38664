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
  input  logic [1:0]  read_enable,
  input  logic [7:0]  read_index,
  output logic [63:0] read_data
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

  trg_sram_tp256x32 u_low_sram (
    .write_clk    (clk_acq),
    .write_enable (write_valid),
    .write_addr   (write_index),
    .write_data   (write_record[31:0]),
    .read_clk     (clk_reg),
    .read_enable  (read_enable[0]),
    .read_addr    (read_index),
    .read_data    (read_data[31:0])
  );

  trg_sram_tp256x32 u_high_sram (
    .write_clk    (clk_acq),
    .write_enable (write_valid),
    .write_addr   (write_index),
    .write_data   ({2'b00, write_record[61:32]}),
    .read_clk     (clk_reg),
    .read_enable  (read_enable[1]),
    .read_addr    (read_index),
    .read_data    (read_data[63:32])
  );

endmodule
