// ============================================================================
// trg_sram_sp64x64.sv : single-port 64x64 SRAM wrapper
// ============================================================================

module trg_sram_sp64x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        quiet,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  // the memory test's quiet edges hold the functional enable off
  logic memory_enable;
  logic test_enable;

  assign memory_enable = enable && !quiet;
  assign test_enable   = bist_enable && !scan_mode;

  // full write masks, A_DLY tied high
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (test_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
