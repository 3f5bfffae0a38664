// ============================================================================
// trg_sram_tp256x32.sv : two-port 256x32 SRAM wrapper
// ============================================================================

module trg_sram_tp256x32 (
  input  logic        scan_mode,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        write_quiet,
  input  logic        write_bist_enable,
  input  logic        write_bist_memory_enable,
  input  logic        write_bist_write,
  input  logic        write_bist_read,
  input  logic [7:0]  write_bist_addr,
  input  logic [31:0] write_bist_data,
  output logic [31:0] write_bist_rdata,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        read_quiet,
  input  logic        read_bist_enable,
  input  logic        read_bist_read,
  input  logic [7:0]  read_bist_addr
);

  // the memory test's quiet edges hold the functional enables off
  logic write_memory_enable;
  logic read_memory_enable;
  logic write_test_enable;
  logic read_test_enable;

  assign write_memory_enable = write_enable && !write_quiet;
  assign read_memory_enable  = read_enable && !read_quiet;
  assign write_test_enable   = write_bist_enable && !scan_mode;
  assign read_test_enable    = read_bist_enable && !scan_mode;

  // Port A writes and port B reads. The test reads port A and only reads
  // port B, so port B's BIST write pins are tied off. Full write masks,
  // A_DLY and B_DLY high.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (write_bist_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (write_clk),
    .A_BIST_EN   (write_test_enable),
    .A_BIST_MEN  (write_bist_memory_enable),
    .A_BIST_WEN  (write_bist_write),
    .A_BIST_REN  (write_bist_read),
    .A_BIST_ADDR (write_bist_addr),
    .A_BIST_DIN  (write_bist_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (read_clk),
    .B_MEN       (read_memory_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (read_clk),
    .B_BIST_EN   (read_test_enable),
    .B_BIST_MEN  (read_bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (read_bist_read),
    .B_BIST_ADDR (read_bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
