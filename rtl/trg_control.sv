// ============================================================================
// trg_control.sv : cycle count, command scheduler and broadcast source
// ============================================================================

module trg_control (
  input  logic            clk_acq,
  input  logic            rst_acq_n,
  input  logic            scan_mode,
  input  logic            cmd_write,
  input  logic [18:0]     cmd_data,
  input  logic            cfg_write,
  input  logic [7:0]      cfg_addr,
  input  logic [31:0]     cfg_data,
  input  logic [3:0][6:0] deskew_shadow,
  input  logic            timebase_read,
  output logic [47:0]     timebase,
  output logic [15:0]     timebase_high,
  output logic            pending,
  output logic [2:0]      bcast_cmd,
  output logic [1:0]      bcast_hop,
  output logic            bcast_cfg_valid,
  output logic [7:0]      bcast_cfg_addr,
  output logic [31:0]     bcast_cfg_data,
  output logic            feeder_apply,
  output logic [3:0][6:0] feeder_deskew
);

  // --------------------------------------------------------------------------
  // Cycle count
  // --------------------------------------------------------------------------

  // The count after edge t is t + 1, so tile 0 samples cycle E at edge E and
  // the same register is the broadcast timebase. It counts in 16-bit
  // segments whose carries are registered one cycle ahead of the wrap, to
  // keep a 48-bit carry chain out of one clock period.
  logic low_wraps;
  logic middle_wraps;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      timebase     <= '0;
      low_wraps    <= 1'b0;
      middle_wraps <= 1'b0;
    end else begin
      timebase[15:0] <= timebase[15:0] + 16'd1;
      if (low_wraps) begin
        timebase[31:16] <= timebase[31:16] + 16'd1;
      end
      if (middle_wraps) begin
        timebase[47:32] <= timebase[47:32] + 16'd1;
      end
      low_wraps    <= timebase[15:0] == 16'hFFFE;
      middle_wraps <= timebase[15:0] == 16'hFFFE && timebase[31:16] == 16'hFFFF;
    end
  end

  // high part, latched by a read of TIMEBASE_LO
  logic timebase_clk;

  trg_clock_gate u_timebase_gate (
    .clk         (clk_acq),
    .enable      (timebase_read),
    .test_enable (scan_mode),
    .gated_clk   (timebase_clk)
  );

  always_ff @(posedge timebase_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      timebase_high <= '0;
    end else begin
      timebase_high <= timebase[47:32];
    end
  end

  // --------------------------------------------------------------------------
  // Waiting command
  // --------------------------------------------------------------------------

  logic        waiting;
  logic [15:0] commit_count;
  logic [2:0]  waiting_marks;
  logic        commit;
  logic        command_clk;

  // A command commits when count + 32 matches T, and takes effect on the word
  // of cycle count + 32. The match is kept as count == T - 32.
  assign commit = waiting && timebase[15:0] == commit_count;

  trg_clock_gate u_command_gate (
    .clk         (clk_acq),
    .enable      (cmd_write),
    .test_enable (scan_mode),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      commit_count  <= '0;
      waiting_marks <= '0;
    end else begin
      commit_count  <= cmd_data[15:0] - 16'd32;
      waiting_marks <= {cmd_data[18], cmd_data[17], cmd_data[16]};
    end
  end

  // a write without a command bit cancels the waiting command
  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      waiting <= 1'b0;
    end else if (cmd_write) begin
      waiting <= |cmd_data[18:16];
    end else if (commit) begin
      waiting <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Committed commands
  // --------------------------------------------------------------------------

  // Stage k holds {stop, arm, apply} of the command whose cycle c is 32 - k
  // edges after the edge that loaded it. Several commands can be in flight,
  // since a CMD write may follow a commit within 32 cycles.
  logic [28:0][2:0] command_line;
  logic [1:0]       command_tail;
  logic             in_flight;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      command_line <= '0;
      command_tail <= '0;
    end else begin
      command_line <= {command_line[27:0], waiting_marks & {3{commit}}};
      command_tail <= {command_tail[0], |command_line[28]};
    end
  end

  assign in_flight = |{command_line, command_tail};
  assign pending = waiting || in_flight;

  // tile 0 samples the marks at edge c - 3, the feeders their strobe at c - 7
  assign bcast_cmd    = command_line[28];
  assign bcast_hop    = 2'd0;
  assign feeder_apply = command_line[24][0];

  // deskew shadows taken at the commit of an apply
  logic deskew_clk;

  trg_clock_gate u_deskew_gate (
    .clk         (clk_acq),
    .enable      (commit && waiting_marks[0]),
    .test_enable (scan_mode),
    .gated_clk   (deskew_clk)
  );

  always_ff @(posedge deskew_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      feeder_deskew <= '0;
    end else begin
      feeder_deskew <= deskew_shadow;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration bus
  // --------------------------------------------------------------------------

  logic cfg_clk;

  trg_clock_gate u_cfg_gate (
    .clk         (clk_acq),
    .enable      (cfg_write),
    .test_enable (scan_mode),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      bcast_cfg_valid <= 1'b0;
    end else begin
      bcast_cfg_valid <= cfg_write;
    end
  end

  always_ff @(posedge cfg_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      bcast_cfg_addr <= '0;
      bcast_cfg_data <= '0;
    end else begin
      bcast_cfg_addr <= cfg_addr;
      bcast_cfg_data <= cfg_data;
    end
  end

endmodule
