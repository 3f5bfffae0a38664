// ============================================================================
// trg_tile_bcast.sv : broadcast register, command alignment, tile configuration
// ============================================================================

module trg_tile_bcast (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        scan_mode,
  input  logic [47:0] bcast_in_timebase,
  input  logic [2:0]  bcast_in_cmd,
  input  logic [1:0]  bcast_in_hop,
  input  logic        bcast_in_cfg_valid,
  input  logic [7:0]  bcast_in_cfg_addr,
  input  logic [31:0] bcast_in_cfg_data,
  output logic [47:0] bcast_out_timebase,
  output logic [2:0]  bcast_out_cmd,
  output logic [1:0]  bcast_out_hop,
  output logic        bcast_out_cfg_valid,
  output logic [7:0]  bcast_out_cfg_addr,
  output logic [31:0] bcast_out_cfg_data,
  output logic [47:0] cycle,
  output logic [2:0]  mark,
  output logic [7:0]  lower,
  output logic [7:0]  upper,
  output logic [3:0]  shadow_qualify,
  output logic [31:0] shadow_runt_min,
  output logic [31:0] shadow_runt_max,
  output logic [31:0] shadow_width_min,
  output logic [31:0] shadow_width_max
);

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------

  logic [47:0] timebase_q;
  logic [2:0]  cmd_q;
  logic [1:0]  hop_q;
  logic        cfg_valid_q;
  logic [7:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      timebase_q  <= '0;
      cmd_q       <= '0;
      hop_q       <= '0;
      cfg_valid_q <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_data_q  <= '0;
    end else begin
      timebase_q  <= bcast_in_timebase;
      cmd_q       <= bcast_in_cmd;
      hop_q       <= bcast_in_hop;
      cfg_valid_q <= bcast_in_cfg_valid;
      cfg_addr_q  <= bcast_in_cfg_addr;
      cfg_data_q  <= bcast_in_cfg_data;
    end
  end

  assign bcast_out_timebase  = timebase_q + 48'd1;
  assign bcast_out_cmd       = cmd_q;
  assign bcast_out_hop       = hop_q + 2'd1;
  assign bcast_out_cfg_valid = cfg_valid_q;
  assign bcast_out_cfg_addr  = cfg_addr_q;
  assign bcast_out_cfg_data  = cfg_data_q;

  // The registered timebase is the cycle of the word in the input register.
  assign cycle = timebase_q;

  // --------------------------------------------------------------------------
  // Command alignment
  // --------------------------------------------------------------------------

  // A mark taken by tile k belongs to the word that enters its input register
  // 3 - k edges after the broadcast register, so every tile marks one cycle.
  logic [2:0][2:0] cmd_delay_q;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      cmd_delay_q <= '0;
    end else begin
      cmd_delay_q[0] <= cmd_q;
      cmd_delay_q[1] <= cmd_delay_q[0];
      cmd_delay_q[2] <= cmd_delay_q[1];
    end
  end

  always_comb begin
    case (hop_q)
      2'd0:    mark = cmd_delay_q[2];
      2'd1:    mark = cmd_delay_q[1];
      2'd2:    mark = cmd_delay_q[0];
      default: mark = cmd_q;
    endcase
  end

  // --------------------------------------------------------------------------
  // Configuration decode
  // --------------------------------------------------------------------------

  logic       block_hit;
  logic [3:0] block_base;
  logic       write_threshold;
  logic       write_limit;

  assign block_base      = {2'b00, hop_q} + 4'd1;
  assign block_hit       = cfg_valid_q & (cfg_addr_q[7:4] == block_base);
  assign write_threshold = block_hit & (cfg_addr_q[3:0] == 4'h0);
  assign write_limit     = block_hit & (cfg_addr_q[3:0] >= 4'h1) & (cfg_addr_q[3:0] <= 4'h5);

  // --------------------------------------------------------------------------
  // Threshold shadow and applied thresholds
  // --------------------------------------------------------------------------

  logic [15:0] shadow_threshold;
  logic        clk_threshold;
  logic        clk_applied;

  trg_clock_gate u_gate_threshold (
    .clk         (clk_acq),
    .enable      (write_threshold),
    .test_enable (scan_mode),
    .gated_clk   (clk_threshold)
  );

  always_ff @(posedge clk_threshold or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_threshold <= '0;
    end else begin
      shadow_threshold <= cfg_data_q[15:0];
    end
  end

  // loaded as the marked word moves on to the second register
  trg_clock_gate u_gate_applied (
    .clk         (clk_acq),
    .enable      (mark[0]),
    .test_enable (scan_mode),
    .gated_clk   (clk_applied)
  );

  always_ff @(posedge clk_applied or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      lower <= '0;
      upper <= '0;
    end else begin
      lower <= shadow_threshold[7:0];
      upper <= shadow_threshold[15:8];
    end
  end

  // --------------------------------------------------------------------------
  // Limit write delay
  // --------------------------------------------------------------------------

  // The qualify stage copies its limits from these shadows five registers
  // after the thresholds are applied. Writes to them are delayed by the same
  // five cycles, so that both copies take the same writes however closely
  // apply marks and writes follow each other.
  logic [4:0]       delay_valid_q;
  logic [4:0][2:0]  delay_index_q;
  logic [4:0][31:0] delay_data_q;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      delay_valid_q <= '0;
      delay_index_q <= '0;
      delay_data_q  <= '0;
    end else begin
      delay_valid_q <= {delay_valid_q[3:0], write_limit};
      delay_index_q <= {delay_index_q[3:0], cfg_addr_q[2:0]};
      delay_data_q  <= {delay_data_q[3:0], cfg_data_q};
    end
  end

  logic        write_qualify;
  logic        write_runt_min;
  logic        write_runt_max;
  logic        write_width_min;
  logic        write_width_max;
  logic [31:0] limit_data;

  assign write_qualify   = delay_valid_q[4] & (delay_index_q[4] == 3'd1);
  assign write_runt_min  = delay_valid_q[4] & (delay_index_q[4] == 3'd2);
  assign write_runt_max  = delay_valid_q[4] & (delay_index_q[4] == 3'd3);
  assign write_width_min = delay_valid_q[4] & (delay_index_q[4] == 3'd4);
  assign write_width_max = delay_valid_q[4] & (delay_index_q[4] == 3'd5);
  assign limit_data      = delay_data_q[4];

  // --------------------------------------------------------------------------
  // Limit shadows
  // --------------------------------------------------------------------------

  logic clk_runt_min;
  logic clk_runt_max;
  logic clk_width_min;
  logic clk_width_max;

  trg_clock_gate u_gate_runt_min (
    .clk         (clk_acq),
    .enable      (write_runt_min),
    .test_enable (scan_mode),
    .gated_clk   (clk_runt_min)
  );

  trg_clock_gate u_gate_runt_max (
    .clk         (clk_acq),
    .enable      (write_runt_max),
    .test_enable (scan_mode),
    .gated_clk   (clk_runt_max)
  );

  trg_clock_gate u_gate_width_min (
    .clk         (clk_acq),
    .enable      (write_width_min),
    .test_enable (scan_mode),
    .gated_clk   (clk_width_min)
  );

  trg_clock_gate u_gate_width_max (
    .clk         (clk_acq),
    .enable      (write_width_max),
    .test_enable (scan_mode),
    .gated_clk   (clk_width_max)
  );

  always_ff @(posedge clk_runt_min or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_runt_min <= '0;
    end else begin
      shadow_runt_min <= limit_data;
    end
  end

  always_ff @(posedge clk_runt_max or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_runt_max <= '0;
    end else begin
      shadow_runt_max <= limit_data;
    end
  end

  always_ff @(posedge clk_width_min or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_width_min <= '0;
    end else begin
      shadow_width_min <= limit_data;
    end
  end

  always_ff @(posedge clk_width_max or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_width_max <= '0;
    end else begin
      shadow_width_max <= limit_data;
    end
  end

  // four bits, not worth a gate
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_qualify <= '0;
    end else if (write_qualify) begin
      shadow_qualify <= limit_data[3:0];
    end
  end

endmodule
