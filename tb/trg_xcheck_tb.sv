// ============================================================================
// trg_xcheck_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module trg_xcheck_tb;

  logic         clk_acq = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_acq_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [127:0] smp_data [4];
  logic [3:0]   smp_valid;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = 16'h0000;
  logic [31:0]  reg_wdata = 32'h0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [3:0]   scan_in = 4'h0;

  logic         trig_valid;
  logic [47:0]  trig_cycle;
  logic [3:0]   trig_lane;
  logic [4:0]   trig_frac;
  logic [1:0]   trig_kind;
  logic [1:0]   trig_channel;
  logic         trig_overrun;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [3:0]   scan_out;

  trg_top dut (
    .clk_acq        (clk_acq),
    .rst_acq_n      (rst_acq_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .smp_ch0_data   (smp_data[0]),
    .smp_ch0_valid  (smp_valid[0]),
    .smp_ch1_data   (smp_data[1]),
    .smp_ch1_valid  (smp_valid[1]),
    .smp_ch2_data   (smp_data[2]),
    .smp_ch2_valid  (smp_valid[2]),
    .smp_ch3_data   (smp_data[3]),
    .smp_ch3_valid  (smp_valid[3]),
    .trig_valid     (trig_valid),
    .trig_cycle     (trig_cycle),
    .trig_lane      (trig_lane),
    .trig_frac      (trig_frac),
    .trig_kind      (trig_kind),
    .trig_channel   (trig_channel),
    .trig_overrun   (trig_overrun),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #3.333 clk_acq = !clk_acq;
  always #10.0  clk_reg = !clk_reg;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Samples stay unknown while their valid bit is low, so that an ungated
  // data path shows up as an unknown control output.
  int unsigned seed = 1;

  always @(posedge clk_acq) begin
    for (int k = 0; k < 4; k++) begin
      if (($urandom(seed) % 8) != 0) begin
        smp_valid[k] <= 1'b1;
        smp_data[k]  <= {$urandom, $urandom, $urandom, $urandom};
      end else begin
        smp_valid[k] <= 1'b0;
        smp_data[k]  <= 'x;
      end
      seed = seed + 1;
    end
  end

  initial begin
    for (int k = 0; k < 4; k++) begin
      smp_data[k] = 'x;
      smp_valid[k] = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  bit checking = 1'b0;

  always @(negedge clk_acq) begin
    if (checking) begin
      if ($isunknown({trig_valid, trig_cycle, trig_lane, trig_frac, trig_kind, trig_channel, trig_overrun})) begin
        errors++;
        if (errors < 10) $display("X on trig_ outputs at %0t", $time);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (checking) begin
      if ($isunknown({reg_ack, reg_rdata, scan_out})) begin
        errors++;
        if (errors < 10) $display("X on reg_ or scan_ outputs at %0t", $time);
      end
    end
  end

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    while (reg_ack !== 1'b1) @(posedge clk_reg);
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) @(posedge clk_reg);
  endtask

  initial begin
    #1;
    repeat (4) @(posedge clk_reg);
    rst_acq_n = 1'b1;
    rst_reg_n = 1'b1;
    @(posedge clk_reg);
    checking = 1'b1;

    // status and counts straight after reset
    access(0, 16'h0001, 32'h0);
    access(0, 16'h0003, 32'h0);
    access(0, 16'h0004, 32'h0);
    access(0, 16'h0009, 32'h0);
    access(0, 16'h0010, 32'h0);
    access(0, 16'h0005, 32'h0);

    // every source enabled on every channel, then sustained traffic
    for (int k = 0; k < 4; k++) begin
      access(1, 16'h0010 + 16'(16 * k), 32'h0000_10F0);
      access(1, 16'h0011 + 16'(16 * k), 32'h0000_000F);
      access(1, 16'h0013 + 16'(16 * k), 32'hFFFF_FFFF);
      access(1, 16'h0015 + 16'(16 * k), 32'hFFFF_FFFF);
    end
    access(1, 16'h0005, 32'h0000_0003);
    access(1, 16'h0006, 32'h0000_AAAA);
    access(1, 16'h0008, 32'hFFFF_FFFF);
    access(1, 16'h0002, 32'h0003_0400);
    repeat (200) @(posedge clk_reg);
    access(0, 16'h0009, 32'h0);
    access(0, 16'h1000, 32'h0);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
