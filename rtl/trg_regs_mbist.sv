// ============================================================================
// trg_regs_mbist.sv : memory test start and status registers
// ============================================================================

module trg_regs_mbist (
  input  logic        clk_acq,
  input  logic        rst_acq_n,
  input  logic        scan_mode,
  input  logic        write,
  input  logic        write_start,
  input  logic [15:1] write_target,
  input  logic        armed,
  input  logic        pending,
  input  logic        settled,
  input  logic [15:0] timebase,
  input  logic [15:0] feeder_fail,
  input  logic [1:0]  log_fail,
  input  logic        log_finished,
  input  logic        log_aborted,
  output logic        accept,
  output logic        running,
  output logic        start,
  output logic [31:0] status
);

  logic status_clk;

  assign accept = write && write_start && !running && !armed && !pending && settled;

  trg_clock_gate u_status_gate (
    .clk         (clk_acq),
    .enable      (accept || running),
    .test_enable (scan_mode),
    .gated_clk   (status_clk)
  );

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------

  // As for a command, the start commits when the count reaches T - 32, with
  // bit 0 of T taken as 0, and the test's first cycle c follows 32 cycles
  // later. The strobe leaves at edge c - 3.
  logic        waiting;
  logic        committed;
  logic [14:0] commit_count;
  logic        commit;
  logic [4:0]  launch_phase;
  logic        launch;
  logic        target_clk;

  assign commit       = waiting && timebase == {commit_count, 1'b0};
  assign launch_phase = {commit_count[3:0], 1'b0} - 5'd3;
  assign launch       = committed && timebase[4:0] == launch_phase;

  trg_clock_gate u_target_gate (
    .clk         (clk_acq),
    .enable      (accept),
    .test_enable (scan_mode),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      commit_count <= '0;
    end else begin
      commit_count <= write_target - 15'd16;
    end
  end

  always_ff @(posedge status_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      waiting   <= 1'b0;
      committed <= 1'b0;
      start     <= 1'b0;
    end else begin
      if (accept) begin
        waiting <= 1'b1;
      end else if (commit) begin
        waiting <= 1'b0;
      end

      if (commit) begin
        committed <= 1'b1;
      end else if (launch) begin
        committed <= 1'b0;
      end

      start <= launch;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // The engines clear their fail bits as the strobe reaches them, so the
  // copies follow them only from the edge after. They hold once the test has
  // ended, since the clock then stops.
  logic        done;
  logic        aborted;
  logic [17:0] fail;
  logic        collect;

  assign collect = !accept && !waiting && !committed && !start;

  always_ff @(posedge status_clk or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      aborted <= 1'b0;
      fail    <= '0;
    end else begin
      if (accept) begin
        running <= 1'b1;
        done    <= 1'b0;
        aborted <= 1'b0;
      end else if (log_finished) begin
        running <= 1'b0;
        done    <= !log_aborted;
        aborted <= log_aborted;
      end

      fail <= {log_fail, feeder_fail} & {18{collect}};
    end
  end

  assign status = {10'd0, fail, 1'b0, aborted, done, running};

endmodule
