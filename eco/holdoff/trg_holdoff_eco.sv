// ============================================================================
// trg_holdoff_eco.sv : holdoff logic grafted onto the routed top
// ============================================================================

// Inputs whose names end in _old are nets of the routed top whose loads the
// graft moves to the matching _new output. A double underscore in a register
// name stands for a level of the top's hierarchy, so the grafted registers
// carry the names that the patched RTL gives them.

module trg_holdoff_eco (
  input  logic             clk_acq,
  input  logic             rst_regs_n,
  input  logic             rst_config_n,
  input  logic             rst_output_n,
  input  logic             scan_mode,

  // register port decode
  input  logic [15:0]      host_addr,
  output logic             host_addr0_new,

  // register file
  input  logic             taken,
  input  logic             copy_we,
  input  logic [7:0]       copy_addr,
  input  logic [31:0]      copy_wdata,
  input  logic             cfg_write_old,
  output logic             cfg_write_new,
  input  logic [31:0]      access_rdata_old,
  output logic [31:0]      access_rdata_new,

  // merge configuration
  input  logic             cfg_valid,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      held_data,
  input  logic [3:0]       held,
  input  logic [3:0]       held_count,
  input  logic             write_low,
  output logic             write_any,
  input  logic [3:0]       held_old,
  output logic [3:0]       held_new,
  input  logic [3:0]       held_count_old,
  output logic [3:0]       held_count_new,
  input  logic [3:0]       shadow_write_old,
  output logic [3:0]       shadow_write_new,

  // merge pipeline and output
  input  logic             order_apply,
  input  logic             select_valid,
  input  logic             select_arm,
  input  logic             select_stop,
  input  logic             engine_armed,
  output logic             select_valid_new
);

  // ==========================================================================
  // Register port decode
  // ==========================================================================

  // HOLDOFF is decoded as MBIST_STATUS is, by clearing address bit 0 for the
  // decode alone. The register file still takes the whole address.
  assign host_addr0_new = host_addr[0] & (host_addr != 16'h000D);

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic        holdoff_load;
  logic        holdoff_read;
  logic [3:0]  holdoff_clk;
  logic [31:0] u_regs__u_file__holdoff;

  assign holdoff_load  = taken & copy_we & (copy_addr == 8'h0D);
  assign holdoff_read  = copy_addr == 8'h0D;
  assign cfg_write_new = cfg_write_old | holdoff_load;

  for (genvar part = 0; part < 4; part++) begin : u_regs__u_file__g_holdoff
    sg13g2_slgcp_1 u_gate__u_cell (
      .CLK  (clk_acq),
      .GATE (holdoff_load),
      .SCE  (scan_mode),
      .GCLK (holdoff_clk[part])
    );

    always_ff @(posedge holdoff_clk[part] or negedge rst_regs_n) begin
      if (!rst_regs_n) begin
        u_regs__u_file__holdoff[8*part +: 8] <= '0;
      end else begin
        u_regs__u_file__holdoff[8*part +: 8] <= copy_wdata[8*part +: 8];
      end
    end
  end

  // 0x0D read 0 before the ECO
  assign access_rdata_new = access_rdata_old | (u_regs__u_file__holdoff & {32{holdoff_read}});

  // ==========================================================================
  // Merge configuration
  // ==========================================================================

  // The hold counter gains a fifth bit for the 18 edges of HOLDOFF. The
  // outputs below leave the four-bit counter's own next state wherever the
  // fifth bit and the HOLDOFF write are both 0.
  logic       write_holdoff;
  logic       count_rollover;
  logic       count_low_zero;
  logic [4:4] u_merge__u_config__held;
  logic [4:4] u_merge__u_config__held_count;

  assign write_holdoff  = cfg_valid & (cfg_addr == 8'h0D);
  assign write_any      = write_low | write_holdoff;
  assign count_low_zero = held_count == 4'd0;
  assign count_rollover = u_merge__u_config__held_count[4] & count_low_zero & ~write_low;

  assign held_count_new = write_holdoff  ? 4'b0001 :
                          count_rollover ? 4'b1111 :
                                           held_count_old;
  assign held_new       = held_old & {4{~write_holdoff}} |
                          held & {4{u_merge__u_config__held_count[4] & ~write_low & ~write_holdoff}};

  always_ff @(posedge clk_acq or negedge rst_config_n) begin
    if (!rst_config_n) begin
      u_merge__u_config__held[4]       <= 1'b0;
      u_merge__u_config__held_count[4] <= 1'b0;
    end else if (write_any) begin
      u_merge__u_config__held[4]       <= write_holdoff;
      u_merge__u_config__held_count[4] <= write_holdoff;
    end else begin
      u_merge__u_config__held[4]       <= u_merge__u_config__held[4] &
                                          (u_merge__u_config__held_count[4] | ~count_low_zero);
      u_merge__u_config__held_count[4] <= u_merge__u_config__held_count[4] & ~count_low_zero;
    end
  end

  logic        held_due;
  logic        shadow_write_holdoff;
  logic [3:0]  shadow_clk;
  logic [31:0] u_merge__u_config__shadow_holdoff;

  assign held_due             = (count_low_zero & ~u_merge__u_config__held_count[4]) | write_any;
  assign shadow_write_holdoff = u_merge__u_config__held[4] & held_due;
  assign shadow_write_new     = shadow_write_old & {4{~(u_merge__u_config__held_count[4] & ~write_low)}} |
                                held & {4{write_holdoff}};

  for (genvar part = 0; part < 4; part++) begin : u_merge__u_config__g_holdoff
    sg13g2_slgcp_1 u_gate_holdoff__u_cell (
      .CLK  (clk_acq),
      .GATE (shadow_write_holdoff),
      .SCE  (scan_mode),
      .GCLK (shadow_clk[part])
    );

    always_ff @(posedge shadow_clk[part] or negedge rst_config_n) begin
      if (!rst_config_n) begin
        u_merge__u_config__shadow_holdoff[8*part +: 8] <= '0;
      end else begin
        u_merge__u_config__shadow_holdoff[8*part +: 8] <= held_data[8*part +: 8];
      end
    end
  end

  // ==========================================================================
  // Apply mark and applied holdoff
  // ==========================================================================

  logic        u_merge__scan_apply;
  logic        u_merge__compare_apply;
  logic        u_merge__event_apply;
  logic [3:0]  applied_clk;
  logic [31:0] u_merge__u_config__holdoff_cycles;

  always_ff @(posedge clk_acq or negedge rst_config_n) begin
    if (!rst_config_n) begin
      u_merge__scan_apply    <= 1'b0;
      u_merge__compare_apply <= 1'b0;
      u_merge__event_apply   <= 1'b0;
    end else begin
      u_merge__scan_apply    <= order_apply;
      u_merge__compare_apply <= u_merge__scan_apply;
      u_merge__event_apply   <= u_merge__compare_apply;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : u_merge__u_config__g_applied_holdoff
    sg13g2_slgcp_1 u_gate_applied_holdoff__u_cell (
      .CLK  (clk_acq),
      .GATE (u_merge__event_apply),
      .SCE  (scan_mode),
      .GCLK (applied_clk[part])
    );

    always_ff @(posedge applied_clk[part] or negedge rst_config_n) begin
      if (!rst_config_n) begin
        u_merge__u_config__holdoff_cycles[8*part +: 8] <= '0;
      end else begin
        u_merge__u_config__holdoff_cycles[8*part +: 8] <= u_merge__u_config__shadow_holdoff[8*part +: 8];
      end
    end
  end

  // ==========================================================================
  // Holdoff counter
  // ==========================================================================

  logic        u_merge__holdoff_busy;
  logic [31:0] u_merge__holdoff_count;
  logic        trigger;
  logic        holdoff_step;
  logic [31:0] holdoff_next;
  logic [3:0]  count_clk;

  // A held-off cycle reads as a cycle without an event.
  assign select_valid_new = select_valid & ~u_merge__holdoff_busy;
  assign trigger          = (select_arm | (~select_stop & engine_armed)) & select_valid_new;
  assign holdoff_step     = trigger | u_merge__holdoff_busy;
  assign holdoff_next     = u_merge__holdoff_busy ? u_merge__holdoff_count - 32'd1 : u_merge__u_config__holdoff_cycles;

  for (genvar part = 0; part < 4; part++) begin : u_merge__g_holdoff
    sg13g2_slgcp_1 u_gate_holdoff__u_cell (
      .CLK  (clk_acq),
      .GATE (holdoff_step),
      .SCE  (scan_mode),
      .GCLK (count_clk[part])
    );

    always_ff @(posedge count_clk[part] or negedge rst_output_n) begin
      if (!rst_output_n) begin
        u_merge__holdoff_count[8*part +: 8] <= '0;
      end else begin
        u_merge__holdoff_count[8*part +: 8] <= holdoff_next[8*part +: 8];
      end
    end
  end

  always_ff @(posedge clk_acq or negedge rst_output_n) begin
    if (!rst_output_n) begin
      u_merge__holdoff_busy <= 1'b0;
    end else if (u_merge__holdoff_busy) begin
      u_merge__holdoff_busy <= u_merge__holdoff_count != 32'd1;
    end else begin
      u_merge__holdoff_busy <= trigger & (u_merge__u_config__holdoff_cycles != '0);
    end
  end

endmodule
