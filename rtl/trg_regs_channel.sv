// ============================================================================
// trg_regs_channel.sv : shadow registers of one channel block
// ============================================================================

module trg_regs_channel (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        scan_mode,
  input  logic        write,
  input  logic [3:0]  offset,
  input  logic [31:0] data,
  output logic [31:0] read_data,
  output logic [6:0]  deskew
);

  logic [15:0] threshold;
  logic [3:0]  qualify;
  logic [31:0] runt_min;
  logic [31:0] runt_max;
  logic [31:0] width_min;
  logic [31:0] width_max;
  logic [6:0]  load;
  logic [6:0]  load_clk;

  // one clock gate per register, since each loads only on its own write
  for (genvar index = 0; index < 7; index++) begin : g_gate
    assign load[index] = write && offset == index;

    trg_clock_gate u_gate (
      .clk         (clk_acq),
      .enable      (load[index]),
      .test_enable (scan_mode),
      .gated_clk   (load_clk[index])
    );
  end

  always_ff @(posedge load_clk[0] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      threshold <= '0;
    end else begin
      threshold <= data[15:0];
    end
  end

  always_ff @(posedge load_clk[1] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      qualify <= '0;
    end else begin
      qualify <= data[3:0];
    end
  end

  always_ff @(posedge load_clk[2] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      runt_min <= '0;
    end else begin
      runt_min <= data;
    end
  end

  always_ff @(posedge load_clk[3] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      runt_max <= '0;
    end else begin
      runt_max <= data;
    end
  end

  always_ff @(posedge load_clk[4] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      width_min <= '0;
    end else begin
      width_min <= data;
    end
  end

  always_ff @(posedge load_clk[5] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      width_max <= '0;
    end else begin
      width_max <= data;
    end
  end

  always_ff @(posedge load_clk[6] or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      deskew <= '0;
    end else begin
      deskew <= data[6:0];
    end
  end

  // read back
  always_comb begin
    case (offset)
      4'h0:    read_data = {16'd0, threshold};
      4'h1:    read_data = {28'd0, qualify};
      4'h2:    read_data = runt_min;
      4'h3:    read_data = runt_max;
      4'h4:    read_data = width_min;
      4'h5:    read_data = width_max;
      4'h6:    read_data = {25'd0, deskew};
      default: read_data = '0;
    endcase
  end

endmodule
