// ============================================================================
// trg_regs.sv : register port and register file
// ============================================================================

module trg_regs (
  input  logic            clk_reg,
  input  logic            rst_reg_n,
  input  logic            rst_reg_pin_n,
  input  logic            clk_acq,
  input  logic            rst_acq_n,
  input  logic            rst_acq_pin_n,
  input  logic            scan_mode,
  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  output logic [1:0]      log_read_enable,
  output logic [7:0]      log_read_index,
  input  logic [63:0]     log_read_data,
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
  output logic            pass_reset_n,
  input  logic [15:0]     mbist_feeder_fail,
  input  logic [1:0]      mbist_log_fail,
  input  logic            mbist_finished,
  input  logic            mbist_aborted,
  output logic            mbist_start,
  output logic            mbist_running
);

  // crossing between the two sides
  logic        access_request;
  logic [7:0]  access_addr;
  logic        access_we;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic [8:0]  access_count;

  trg_regs_host u_host (
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .rst_acq_pin_n   (rst_acq_pin_n),
    .scan_mode       (scan_mode),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .access_request  (access_request),
    .access_addr     (access_addr),
    .access_we       (access_we),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_count    (access_count),
    .log_read_enable (log_read_enable),
    .log_read_index  (log_read_index),
    .log_read_data   (log_read_data),
    .ack_reset_n     (pass_reset_n)
  );

  trg_regs_file u_file (
    .clk_acq           (clk_acq),
    .rst_acq_n         (rst_acq_n),
    .rst_reg_pin_n     (rst_reg_pin_n),
    .scan_mode         (scan_mode),
    .access_request    (access_request),
    .access_addr       (access_addr),
    .access_we         (access_we),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .access_count      (access_count),
    .armed             (armed),
    .pending           (pending),
    .log_settled       (log_settled),
    .timebase_low      (timebase_low),
    .timebase_high     (timebase_high),
    .log_count         (log_count),
    .log_full          (log_full),
    .timebase_read     (timebase_read),
    .cmd_write         (cmd_write),
    .cmd_data          (cmd_data),
    .log_clear         (log_clear),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .deskew_shadow     (deskew_shadow),
    .reg_running       (reg_running),
    .mbist_feeder_fail (mbist_feeder_fail),
    .mbist_log_fail    (mbist_log_fail),
    .mbist_finished    (mbist_finished),
    .mbist_aborted     (mbist_aborted),
    .mbist_start       (mbist_start),
    .mbist_running     (mbist_running)
  );

endmodule
