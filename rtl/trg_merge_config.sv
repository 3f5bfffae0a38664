// ============================================================================
// trg_merge_config.sv : pattern and mode shadow and applied registers
// ============================================================================

module trg_merge_config (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        scan_mode,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        apply_table,
  input  logic        apply_limits,
  input  logic        apply_holdoff,
  output logic [15:0] pattern_table,
  output logic        pattern_enable,
  output logic [31:0] pattern_min,
  output logic [31:0] pattern_max,
  output logic        continuous,
  output logic [31:0] holdoff_cycles
);

  // --------------------------------------------------------------------------
  // Shadow registers
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_MODE          = 8'h05;
  localparam logic [7:0] ADDR_PATTERN_TABLE = 8'h06;
  localparam logic [7:0] ADDR_PATTERN_MIN   = 8'h07;
  localparam logic [7:0] ADDR_PATTERN_MAX   = 8'h08;
  localparam logic [7:0] ADDR_HOLDOFF       = 8'h0D;

  logic [4:0]  write;
  logic [4:0]  held;
  logic [4:0]  held_count;
  logic [31:0] held_data;
  logic        held_due;
  logic [4:0]  shadow_write;
  logic        clk_held;
  logic        clk_mode;
  logic        clk_table;
  logic        clk_min;
  logic        clk_max;
  logic [1:0]  shadow_mode;
  logic [15:0] shadow_table;
  logic [31:0] shadow_min;
  logic [31:0] shadow_max;

  assign write[0] = cfg_valid & (cfg_addr == ADDR_MODE);
  assign write[1] = cfg_valid & (cfg_addr == ADDR_PATTERN_TABLE);
  assign write[2] = cfg_valid & (cfg_addr == ADDR_PATTERN_MIN);
  assign write[3] = cfg_valid & (cfg_addr == ADDR_PATTERN_MAX);
  assign write[4] = cfg_valid & (cfg_addr == ADDR_HOLDOFF);

  // Tile 0 takes a write into the apply of cycle c when it arrives by edge
  // c - 1, and the banks below sample the shadows 13 and 15 edges after
  // edge c, and the applied holdoff 18 edges after. Each write is held that
  // long, so that all see the same writes. One write is held at a time,
  // which the spacing of register handshakes allows, and a second write
  // pushes the first through at once.
  localparam logic [4:0] HOLD_MODE    = 5'd13;
  localparam logic [4:0] HOLD_LIMITS  = 5'd15;
  localparam logic [4:0] HOLD_HOLDOFF = 5'd18;

  assign held_due     = (held_count == '0) | (|write);
  assign shadow_write = held & {5{held_due}};

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      held       <= '0;
      held_count <= '0;
    end else if (|write) begin
      held       <= write;
      held_count <= write[4]             ? HOLD_HOLDOFF - 5'd1 :
                    (write[2] | write[3]) ? HOLD_LIMITS - 5'd1  :
                                            HOLD_MODE - 5'd1;
    end else if (held_count != '0) begin
      held_count <= held_count - 5'd1;
    end else begin
      held <= '0;
    end
  end

  trg_clock_gate u_gate_held (
    .clk         (clk_acq),
    .enable      (|write),
    .test_enable (scan_mode),
    .gated_clk   (clk_held)
  );

  always_ff @(posedge clk_held or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      held_data <= '0;
    end else begin
      held_data <= cfg_data;
    end
  end

  trg_clock_gate u_gate_mode (
    .clk         (clk_acq),
    .enable      (shadow_write[0]),
    .test_enable (scan_mode),
    .gated_clk   (clk_mode)
  );

  trg_clock_gate u_gate_table (
    .clk         (clk_acq),
    .enable      (shadow_write[1]),
    .test_enable (scan_mode),
    .gated_clk   (clk_table)
  );

  trg_clock_gate u_gate_min (
    .clk         (clk_acq),
    .enable      (shadow_write[2]),
    .test_enable (scan_mode),
    .gated_clk   (clk_min)
  );

  trg_clock_gate u_gate_max (
    .clk         (clk_acq),
    .enable      (shadow_write[3]),
    .test_enable (scan_mode),
    .gated_clk   (clk_max)
  );

  always_ff @(posedge clk_mode or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_mode <= '0;
    end else begin
      shadow_mode <= held_data[1:0];
    end
  end

  always_ff @(posedge clk_table or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_table <= '0;
    end else begin
      shadow_table <= held_data[15:0];
    end
  end

  always_ff @(posedge clk_min or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_min <= '0;
    end else begin
      shadow_min <= held_data;
    end
  end

  always_ff @(posedge clk_max or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      shadow_max <= '0;
    end else begin
      shadow_max <= held_data;
    end
  end

  // One clock gate per byte keeps every gated clock within the tree's
  // fanout limit of eight.
  logic [31:0] shadow_holdoff;
  logic [3:0]  clk_holdoff;

  for (genvar part = 0; part < 4; part++) begin : g_holdoff
    trg_clock_gate u_gate_holdoff (
      .clk         (clk_acq),
      .enable      (shadow_write[4]),
      .test_enable (scan_mode),
      .gated_clk   (clk_holdoff[part])
    );

    always_ff @(posedge clk_holdoff[part] or negedge rst_acq_n) begin
      if (!rst_acq_n) begin
        shadow_holdoff[8*part +: 8] <= '0;
      end else begin
        shadow_holdoff[8*part +: 8] <= held_data[8*part +: 8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Applied registers
  // --------------------------------------------------------------------------

  // Each bank is loaded on the edge at which the apply bundle enters the
  // stage that uses it, so bundles still ahead in the pipe keep the old
  // values. The continuous bit travels on with the bundle from here.

  logic clk_applied_table;
  logic clk_applied_limits;

  trg_clock_gate u_gate_applied_table (
    .clk         (clk_acq),
    .enable      (apply_table),
    .test_enable (scan_mode),
    .gated_clk   (clk_applied_table)
  );

  trg_clock_gate u_gate_applied_limits (
    .clk         (clk_acq),
    .enable      (apply_limits),
    .test_enable (scan_mode),
    .gated_clk   (clk_applied_limits)
  );

  always_ff @(posedge clk_applied_table or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      pattern_table  <= '0;
      pattern_enable <= 1'b0;
      continuous     <= 1'b0;
    end else begin
      pattern_table  <= shadow_table;
      pattern_enable <= shadow_mode[1];
      continuous     <= shadow_mode[0];
    end
  end

  always_ff @(posedge clk_applied_limits or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      pattern_min <= '0;
      pattern_max <= '0;
    end else begin
      pattern_min <= shadow_min;
      pattern_max <= shadow_max;
    end
  end

  // The applied holdoff is loaded as the apply bundle enters the select
  // registers, so the trigger of each cycle uses the value applied for it.
  logic [3:0] clk_applied_holdoff;

  for (genvar part = 0; part < 4; part++) begin : g_applied_holdoff
    trg_clock_gate u_gate_applied_holdoff (
      .clk         (clk_acq),
      .enable      (apply_holdoff),
      .test_enable (scan_mode),
      .gated_clk   (clk_applied_holdoff[part])
    );

    always_ff @(posedge clk_applied_holdoff[part] or negedge rst_acq_n) begin
      if (!rst_acq_n) begin
        holdoff_cycles[8*part +: 8] <= '0;
      end else begin
        holdoff_cycles[8*part +: 8] <= shadow_holdoff[8*part +: 8];
      end
    end
  end

endmodule
