// ============================================================================
// trg_tile_tb.sv : self-checking testbench of trg_tile
// ============================================================================

`timescale 1ns/1ps

module trg_tile_tb;

  import trg_tb_pkg::*;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_CYCLES = 32768;
  localparam int MAX_PARAMS = 96;
  localparam int LATENCY    = 12;

  // parameter words
  localparam int P_CYCLES       = 0;
  localparam int P_HOP          = 1;
  localparam int P_FIRST_LOW    = 2;
  localparam int P_FIRST_HIGH   = 3;
  localparam int P_WINDOW_FIRST = 4;
  localparam int P_WINDOW_LAST  = 5;
  localparam int P_FIGURES      = 6;
  localparam int P_RESET_EDGE   = 7;
  localparam int P_RESET_LENGTH = 8;
  localparam int P_HOLDS        = 9;
  localparam int P_HOLD         = 16;
  localparam int MAX_HOLDS      = 40;

  // scan mode test, which runs the tile_basic case before and after scan mode
  localparam string SCAN_TEST  = "tile_scan_mode";
  localparam string SCAN_CASE  = "tile_basic";
  localparam int    SCAN_EDGES = 64;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_acq;
  logic         rst_acq_n;
  logic [127:0] smp_data;
  logic         smp_valid;
  logic         scan_en;
  logic         scan_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic [47:0]  bcast_in_timebase;
  logic [2:0]   bcast_in_cmd;
  logic [1:0]   bcast_in_hop;
  logic         bcast_in_cfg_valid;
  logic [7:0]   bcast_in_cfg_addr;
  logic [31:0]  bcast_in_cfg_data;
  logic [47:0]  bcast_out_timebase;
  logic [2:0]   bcast_out_cmd;
  logic [1:0]   bcast_out_hop;
  logic         bcast_out_cfg_valid;
  logic [7:0]   bcast_out_cfg_addr;
  logic [31:0]  bcast_out_cfg_data;
  logic         xing_valid;
  logic [47:0]  xing_cycle;
  logic         xing_state_prev;
  logic [15:0]  xing_state;
  logic [79:0]  xing_frac;
  logic         xing_overrun;
  logic         xing_restart;
  logic [2:0]   xing_cmd;
  logic         qual_valid;
  logic [3:0]   qual_lane;
  logic [4:0]   qual_frac;
  logic [1:0]   qual_kind;

  trg_tile dut (
    .clk_acq             (clk_acq),
    .rst_acq_n           (rst_acq_n),
    .smp_data            (smp_data),
    .smp_valid           (smp_valid),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bcast_in_timebase   (bcast_in_timebase),
    .bcast_in_cmd        (bcast_in_cmd),
    .bcast_in_hop        (bcast_in_hop),
    .bcast_in_cfg_valid  (bcast_in_cfg_valid),
    .bcast_in_cfg_addr   (bcast_in_cfg_addr),
    .bcast_in_cfg_data   (bcast_in_cfg_data),
    .bcast_out_timebase  (bcast_out_timebase),
    .bcast_out_cmd       (bcast_out_cmd),
    .bcast_out_hop       (bcast_out_hop),
    .bcast_out_cfg_valid (bcast_out_cfg_valid),
    .bcast_out_cfg_addr  (bcast_out_cfg_addr),
    .bcast_out_cfg_data  (bcast_out_cfg_data),
    .xing_valid          (xing_valid),
    .xing_cycle          (xing_cycle),
    .xing_state_prev     (xing_state_prev),
    .xing_state          (xing_state),
    .xing_frac           (xing_frac),
    .xing_overrun        (xing_overrun),
    .xing_restart        (xing_restart),
    .xing_cmd            (xing_cmd),
    .qual_valid          (qual_valid),
    .qual_lane           (qual_lane),
    .qual_frac           (qual_frac),
    .qual_kind           (qual_kind)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test;
  string        folder;
  real          period;

  logic [31:0]  params   [0:MAX_PARAMS-1];
  int           holds    [$];
  logic [175:0] inputs   [0:MAX_CYCLES-1];
  logic [175:0] expected [0:MAX_CYCLES-1];

  int           cycles;
  logic [47:0]  first_cycle;
  logic [1:0]   hop;
  int           edge_count;
  int           reset_edges;
  bit           released;
  bit           in_reset;
  bit           check_on;
  bit           done;
  int           errors;
  int           compared;
  int           window_events;
  int           deepest;
  bit           replayed;

  // broadcast sampled at the last edge
  logic [47:0]  sent_timebase;
  logic [2:0]   sent_cmd;
  logic [1:0]   sent_hop;
  logic         sent_cfg_valid;
  logic [7:0]   sent_cfg_addr;
  logic [31:0]  sent_cfg_data;

  task automatic fail(input string message);
    if (errors == 0) begin
      $display("[%0t] %0s: %0s", $time, test, message);
      $display("BENCH FAIL");
    end
    errors++;
    $finish;
  endtask

  // ==========================================================================
  // Clock gate tally
  // ==========================================================================

  // Filled in by trg_gate_check when tb/trg_gate_check.sv is compiled with
  // the testbench. Without it gates stays 0.
  if (1) begin : gate_tally
    wire  stimulus = scan_mode;
    int   gates;
    int   misses;
    int   fewest;
    event close;
  end

  // ==========================================================================
  // Loading
  // ==========================================================================

  initial begin
    test = "tile_basic";
    void'($value$plusargs("test=%s", test));
    period = 6.666;
    void'($value$plusargs("period_ns=%f", period));
    folder = {"tests/cases/trg_tile_tb/", (test == SCAN_TEST) ? SCAN_CASE : test};

    for (int i = 0; i < MAX_PARAMS; i++)
      params[i] = 32'd0;
    $readmemh({folder, "/params.mem"}, params);
    $readmemh({folder, "/inputs.mem"}, inputs);
    $readmemh({folder, "/expected.mem"}, expected);
    for (int i = 0; i < int'(params[P_HOLDS]) && i < MAX_HOLDS; i++) begin
      holds.push_back(int'(params[P_HOLD + 2 * i]));
      holds.push_back(int'(params[P_HOLD + 2 * i + 1]));
    end

    cycles = int'(params[P_CYCLES]);
    hop = params[P_HOP][1:0];
    first_cycle = {params[P_FIRST_HIGH][15:0], params[P_FIRST_LOW]};
    if (cycles == 0) begin
      $display("no case files under %0s", folder);
      fail("case files missing");
    end
  end

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  initial begin
    clk_acq = 1'b0;
    #0.5;
    forever #(period / 2.0) clk_acq = ~clk_acq;
  end

  initial begin
    rst_acq_n = 1'b0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 2'd0;
    smp_data  = '0;
    smp_valid = 1'b0;
    bcast_in_timebase  = '0;
    bcast_in_cmd       = '0;
    bcast_in_hop       = '0;
    bcast_in_cfg_valid = 1'b0;
    bcast_in_cfg_addr  = '0;
    bcast_in_cfg_data  = '0;
    sent_timebase  = '0;
    sent_cmd       = '0;
    sent_hop       = '0;
    sent_cfg_valid = 1'b0;
    sent_cfg_addr  = '0;
    sent_cfg_data  = '0;
    reset_edges = 0;
    in_reset    = 1'b1;
    check_on    = 1'b0;
    errors      = 0;
    replayed    = 1'b0;
    start_case();

    // A reset in mid-traffic, asserted after the monitor has taken the
    // outputs of the edge given. Edges go on counting through it.
    if (params[P_RESET_LENGTH] != 0) begin
      while (edge_count <= int'(params[P_RESET_EDGE]))
        @(negedge clk_acq);
      #1;
      rst_acq_n = 1'b0;
      repeat (params[P_RESET_LENGTH]) @(posedge clk_acq);
      #1;
      rst_acq_n = 1'b1;
    end

    if (test == SCAN_TEST) begin
      wait (done);
      scan_window();

      // the case again after a reset, from edge 0
      rst_acq_n = 1'b0;
      replayed  = 1'b1;
      start_case();
    end
  end

  // Counts from edge 0, then the release after a rising edge, so that the
  // driver sees it on the next fall
  task automatic start_case();
    edge_count    = 0;
    released      = 1'b0;
    done          = 1'b0;
    compared      = 0;
    window_events = 0;
    deepest       = 0;
    repeat (4) @(posedge clk_acq);
    #1;
    rst_acq_n = 1'b1;
    released  = 1'b1;
  endtask

  // Edge 0 is the first rising edge with rst_acq_n high. Inputs change on
  // falling edges and outputs are checked there too.
  always @(posedge clk_acq) begin
    sent_timebase  = bcast_in_timebase;
    sent_cmd       = bcast_in_cmd;
    sent_hop       = bcast_in_hop;
    sent_cfg_valid = bcast_in_cfg_valid;
    sent_cfg_addr  = bcast_in_cfg_addr;
    sent_cfg_data  = bcast_in_cfg_data;
    in_reset = (rst_acq_n !== 1'b1);
    if (in_reset) begin
      reset_edges++;
      if (reset_edges >= 2)
        check_on = 1'b1;
    end
    if (released)
      edge_count++;
    if (edge_count > cycles + 4 * LATENCY + 100 && !done)
      fail($sformatf("watchdog: %0d edges without an end of run", edge_count));
  end

  // ==========================================================================
  // Driver
  // ==========================================================================

  always @(negedge clk_acq) begin
    int           next_edge;
    logic [175:0] word;

    next_edge = released ? edge_count : -1;
    word = '0;
    if (next_edge >= 0 && next_edge < cycles)
      word = inputs[held_line(next_edge, holds)];
    smp_data           = word[127:0];
    smp_valid          = word[128];
    bcast_in_cmd       = word[131:129];
    bcast_in_cfg_valid = word[132];
    bcast_in_cfg_addr  = word[140:133];
    bcast_in_cfg_data  = word[172:141];
    bcast_in_hop       = hop;
    bcast_in_timebase  = first_cycle + 48'(next_edge);
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic string bundle_text(input logic [175:0] b);
    return $sformatf("valid %0d cycle %0d prev %0d state %h frac %h overrun %0d restart %0d cmd %0d qual %0d lane %0d frac %0d kind %0d",
                     b[0], b[48:1], b[49], b[65:50], b[145:66], b[146], b[147], b[150:148],
                     b[151], b[155:152], b[160:156], b[162:161]);
  endfunction

  // No bundle may claim samples or an event while the registers are in reset
  // or before the first word after it has reached the north registers.
  always @(negedge clk_acq) begin
    int index;

    index = edge_count - LATENCY;
    if (check_on && !done && (in_reset || index < 0 || (index < cycles && expected[held_line(index, holds)][167])))
      if (xing_valid !== 1'b0 || qual_valid !== 1'b0)
        fail($sformatf("edge %0d: xing_valid %b and qual_valid %b with no word taken since the reset",
                       edge_count - 1, xing_valid, qual_valid));
    if (check_on && !done && qual_valid === 1'b0 && {qual_lane, qual_frac, qual_kind} !== 11'd0)
      fail($sformatf("edge %0d: qual_ fields lane %0d frac %0d kind %0d while qual_valid is 0",
                     edge_count - 1, qual_lane, qual_frac, qual_kind));
  end

  always @(negedge clk_acq) begin
    int           edge_index;
    int           index;
    logic [175:0] entry;
    logic [175:0] got;
    logic [175:0] want;

    edge_index = edge_count - 1;
    if (check_on && !done && !in_reset && edge_index >= 0) begin

      // broadcast out, one register later
      if (bcast_out_timebase !== sent_timebase + 48'd1 || bcast_out_hop !== sent_hop + 2'd1 ||
          bcast_out_cmd !== sent_cmd || bcast_out_cfg_valid !== sent_cfg_valid ||
          bcast_out_cfg_addr !== sent_cfg_addr || bcast_out_cfg_data !== sent_cfg_data)
        fail($sformatf("edge %0d: bcast_out timebase %h hop %0d cmd %0d cfg %0d %h %h, expected %h %0d %0d %0d %h %h",
                       edge_index, bcast_out_timebase, bcast_out_hop, bcast_out_cmd, bcast_out_cfg_valid,
                       bcast_out_cfg_addr, bcast_out_cfg_data, sent_timebase + 48'd1, sent_hop + 2'd1, sent_cmd,
                       sent_cfg_valid, sent_cfg_addr, sent_cfg_data));

      // north registers hold the bundle of the cycle that entered LATENCY - 1 edges ago
      index = edge_index - (LATENCY - 1);
      entry = (index >= 0 && index < cycles) ? expected[held_line(index, holds)] : '0;
      if (index >= 0 && index < cycles && !entry[167]) begin
        got = '0;
        got[0]       = xing_valid;
        got[48:1]    = xing_cycle;
        got[49]      = xing_state_prev;
        got[65:50]   = xing_state;
        got[145:66]  = xing_frac;
        got[146]     = xing_overrun;
        got[147]     = xing_restart;
        got[150:148] = xing_cmd;
        got[151]     = qual_valid;
        got[155:152] = qual_lane;
        got[160:156] = qual_frac;
        got[162:161] = qual_kind;
        want = entry;
        want[48:1] = first_cycle + 48'(index);
        want[175:163] = '0;
        if (got !== want)
          fail($sformatf("cycle %0d at edge %0d:\n  expected %0s\n  got      %0s",
                         first_cycle + 48'(index), edge_index, bundle_text(want), bundle_text(got)));
        compared++;
        if (index >= int'(params[P_WINDOW_FIRST]) && index <= int'(params[P_WINDOW_LAST]) && want[0] && want[151])
          window_events++;
        if (entry[166:163] != 0 && want[160:156] != 0 && int'(entry[166:163]) > deepest)
          deepest = int'(entry[166:163]);
      end

      if (index >= cycles)
        finish_run();
    end
  end

  task automatic finish_run();
    int span;

    done = 1'b1;
    if (test == SCAN_TEST && !replayed) begin
      $display("%0s: %0d bundles compared before scan mode", test, compared);
      return;
    end
    if (params[P_FIGURES] != 0) begin
      span = int'(params[P_WINDOW_LAST]) - int'(params[P_WINDOW_FIRST]) + 1;
      if (window_events == span)
        $display("FIGURE channel_samples_per_cycle 16");
      else
        $display("FIGURE channel_samples_per_cycle %0.3f", 16.0 * window_events / span);
      $display("FIGURE interpolated_per_threshold_cycle %0d", deepest);
    end
    $display("%0s: %0d bundles compared, hop %0d", test, compared, hop);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Scan mode
  // ==========================================================================

  // Capture mode with the case over. The broadcast then carries no write and
  // no mark, so every clock gate's enable is low, and only the test enable
  // can pass the clock. Outputs are not judged while scan_mode is 1.
  task automatic scan_window();
    string verdict;

    @(negedge clk_acq);
    #1;
    scan_en   = 1'b0;
    scan_mode = 1'b1;
    repeat (SCAN_EDGES) @(negedge clk_acq);
    #1;
    scan_mode = 1'b0;

    // every gate counts the edges after the first full low phase
    gate_tally.fewest = 32'h7FFF_FFFF;
    -> gate_tally.close;
    #0.1;
    verdict = gate_verdict(gate_tally.gates, gate_tally.misses, gate_tally.fewest, SCAN_EDGES - 1);
    if (verdict != "")
      fail(verdict);
    else
      $display("%0s: %0d clock gates passed all %0d clk_acq edges in scan mode", test, gate_tally.gates,
               gate_tally.fewest);
  endtask

endmodule
