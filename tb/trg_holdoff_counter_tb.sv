// ============================================================================
// trg_holdoff_counter_tb.sv : holdoff counter checked from forced states
// ============================================================================

`timescale 1ns/1ps

module trg_holdoff_counter_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [15:0] ADDR_CMD         = 16'h0002;
  localparam logic [15:0] ADDR_TIMEBASE_LO = 16'h0003;
  localparam logic [15:0] ADDR_MODE        = 16'h0005;
  localparam logic [15:0] ADDR_HOLDOFF     = 16'h000D;
  localparam logic [15:0] ADDR_THRESHOLD   = 16'h0010;
  localparam logic [15:0] ADDR_QUALIFY     = 16'h0011;
  localparam logic [15:0] ADDR_WIDTH_MIN   = 16'h0014;
  localparam logic [15:0] ADDR_WIDTH_MAX   = 16'h0015;
  localparam logic [15:0] ADDR_UNUSED      = 16'h7FFF;

  localparam logic [31:0] CMD_APPLY = 32'h0001_0000;
  localparam logic [31:0] CMD_ARM   = 32'h0002_0000;

  localparam int COMMAND_MARGIN = 256;
  localparam int ACK_LIMIT      = 64;
  localparam int WATCHDOG       = 20000;

  // The short holdoff runs for real and gives the reference profile of a
  // count that runs out. The others are only loaded.
  localparam logic [31:0] SHORT   = 32'd6;
  localparam int          PERIOD  = 7;
  localparam logic [31:0] LARGEST = 32'hFFFF_FFFF;
  localparam logic [31:0] ODD     = 32'hAAAA_AAAA;
  localparam logic [31:0] EVEN    = 32'h5555_5555;

  // Channel 0 rises at (c, 0, 23) and falls at (c, 6, 23) in every cycle: a
  // positive width of 192 units, qualified by 100 to 300.
  localparam logic [127:0] PULSE     = 128'hA6A6A6A6_A6A6A6A6_A65A5A5A_5A5A5AA6;
  localparam logic [31:0]  THRESHOLD = 32'h0000_28D8;
  localparam int           LANE      = 6;
  localparam int           FRAC      = 23;

  // edges with no trigger allowed after a forced upper bit
  localparam int QUIET_EDGES = 24;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk_acq;
  logic         rst_acq_n;
  logic         clk_reg;
  logic         rst_reg_n;
  logic [127:0] smp_ch0_data;
  logic [127:0] smp_ch1_data;
  logic [127:0] smp_ch2_data;
  logic [127:0] smp_ch3_data;
  logic         smp_ch0_valid;
  logic         smp_ch1_valid;
  logic         smp_ch2_valid;
  logic         smp_ch3_valid;
  logic         trig_valid;
  logic [47:0]  trig_cycle;
  logic [3:0]   trig_lane;
  logic [4:0]   trig_frac;
  logic [1:0]   trig_kind;
  logic [1:0]   trig_channel;
  logic         trig_overrun;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  trg_top dut (
    .clk_acq       (clk_acq),
    .rst_acq_n     (rst_acq_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .smp_ch0_data  (smp_ch0_data),
    .smp_ch1_data  (smp_ch1_data),
    .smp_ch2_data  (smp_ch2_data),
    .smp_ch3_data  (smp_ch3_data),
    .smp_ch0_valid (smp_ch0_valid),
    .smp_ch1_valid (smp_ch1_valid),
    .smp_ch2_valid (smp_ch2_valid),
    .smp_ch3_valid (smp_ch3_valid),
    .trig_valid    (trig_valid),
    .trig_cycle    (trig_cycle),
    .trig_lane     (trig_lane),
    .trig_frac     (trig_frac),
    .trig_kind     (trig_kind),
    .trig_channel  (trig_channel),
    .trig_overrun  (trig_overrun),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test;
  int          errors;
  int          acq_high;
  int          acq_cycle;
  bit          checking;

  // trigger monitor
  int          triggers;
  int          trigger_edge;
  int          trigger_cycle;
  int          latency;

  // counter as sampled at each falling edge, and the last 64 samples
  logic [31:0] count;
  logic        busy;
  logic [31:0] count_history [0:63];
  logic        busy_history  [0:63];
  logic [31:0] forced;

  // Reference profile: count and busy j edges before the trigger that ends
  // a short holdoff, for j = 1 to PERIOD. The load is sampled load_before
  // edges before the trigger that ends its holdoff, load_after edges after
  // the trigger that starts it, and reads loaded.
  bit          profiled;
  logic [31:0] profile_count [1:PERIOD];
  logic        profile_busy  [1:PERIOD];
  int          load_before;
  int          load_after;
  logic [31:0] loaded;

  // ==========================================================================
  // Failure report
  // ==========================================================================

  task automatic fail(input string message);
    if (errors == 0) begin
      $display("[%0t] %0s: %0s", $time, test, message);
      $display("BENCH FAIL");
    end
    errors++;
    $finish;
  endtask

  // ==========================================================================
  // Clocks, cycle count and samples
  // ==========================================================================

  initial begin
    clk_acq = 1'b0;
    #0.5;
    forever #3.333 clk_acq = ~clk_acq;
  end

  initial begin
    clk_reg = 1'b0;
    #1.9;
    forever #10.0 clk_reg = ~clk_reg;
  end

  // Edge 0 is the third rising edge with rst_acq_n high.
  always @(posedge clk_acq) begin
    if (rst_acq_n !== 1'b1)
      acq_high = 0;
    else
      acq_high++;
    acq_cycle = acq_high - 3;
    if (acq_cycle > WATCHDOG)
      fail($sformatf("watchdog: %0d clk_acq cycles", acq_cycle));
  end

  initial begin
    smp_ch0_data  = PULSE;
    smp_ch0_valid = 1'b1;
    smp_ch1_data  = '0;
    smp_ch1_valid = 1'b0;
    smp_ch2_data  = '0;
    smp_ch2_valid = 1'b0;
    smp_ch3_data  = '0;
    smp_ch3_valid = 1'b0;
  end

  // ==========================================================================
  // Trigger monitor and counter samples
  // ==========================================================================

  // Every trigger is channel 0's width event of its cycle, and the first
  // sets the latency that the others must keep.
  always @(negedge clk_acq) begin
    count = dut.u_merge.holdoff_count;
    busy  = dut.u_merge.holdoff_busy;
    count_history[acq_cycle & 63] = count;
    busy_history[acq_cycle & 63]  = busy;
    if (checking) begin
      if (trig_valid === 1'b1) begin
        if (trig_lane !== 4'(LANE) || trig_frac !== 5'(FRAC) || trig_kind !== 2'd1 || trig_channel !== 2'd0 ||
            trig_overrun !== 1'b0)
          fail($sformatf("trigger at edge %0d: lane %0d frac %0d kind %0d channel %0d overrun %0d", acq_cycle,
                         trig_lane, trig_frac, trig_kind, trig_channel, trig_overrun));
        if (latency == 0)
          latency = acq_cycle - int'(trig_cycle) + 1;
        else if (acq_cycle - int'(trig_cycle) + 1 != latency)
          fail($sformatf("trigger of cycle %0d at edge %0d, latency %0d registers before", trig_cycle, acq_cycle,
                         latency));
        triggers++;
        trigger_edge = acq_cycle;
        trigger_cycle = int'(trig_cycle);
      end else if (trig_valid !== 1'b0) begin
        fail("trig_valid is unknown");
      end
      if (^count === 1'bx || busy === 1'bx)
        fail($sformatf("holdoff counter %h busy %b at edge %0d", count, busy, acq_cycle));
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic wait_ack(input logic level);
    int waited;

    waited = 0;
    while (reg_ack !== level) begin
      @(negedge clk_reg);
      if (++waited > ACK_LIMIT)
        fail($sformatf("reg_ack did not go to %0d for %h", level, reg_addr));
    end
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge clk_reg);
    reg_addr  = addr;
    reg_we    = write;
    reg_wdata = write ? wdata : 32'd0;
    reg_req   = 1'b1;
    @(negedge clk_reg);
    wait_ack(1'b1);
    rdata     = reg_rdata;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = ADDR_UNUSED;
    reg_wdata = 32'd0;
    @(negedge clk_reg);
    wait_ack(1'b0);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;

    access(1'b1, addr, data, unused);
  endtask

  task automatic read_reg(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;

    access(1'b0, addr, 32'd0, data);
    if (data !== value)
      fail($sformatf("read of %h gave %h, expected %h", addr, data, value));
  endtask

  // A command for the cycle at the host margin after TIMEBASE_LO, returned
  // once that cycle has entered the tiles
  task automatic command(input logic [31:0] bits, output int target);
    logic [31:0] now;

    access(1'b0, ADDR_TIMEBASE_LO, 32'd0, now);
    target = int'(now) + COMMAND_MARGIN;
    write_reg(ADDR_CMD, bits | 32'(target % 65536));
    while (acq_cycle <= target)
      next_edge();
  endtask

  // The merge decides on the apply's cycle a trigger latency after it enters
  // the tiles, and only then may a forced count end in a trigger that loads
  // the new H.
  task automatic apply_holdoff(input logic [31:0] holdoff, output int target);
    write_reg(ADDR_HOLDOFF, holdoff);
    read_reg(ADDR_HOLDOFF, holdoff);
    command(CMD_APPLY, target);
    while (acq_cycle < target + latency)
      next_edge();
  endtask

  // ==========================================================================
  // Counter access
  // ==========================================================================

  // Steps act half a nanosecond after the falling edge, once the monitor
  // has taken its samples.
  task automatic next_edge();
    @(negedge clk_acq);
    #0.5;
  endtask

  // A forced value stays in the register once released, until its next
  // clock edge.
  task automatic put_count(input logic [31:0] value);
    forced = value;
    force dut.u_merge.holdoff_count = forced;
    #0.1;
    release dut.u_merge.holdoff_count;
  endtask

  task automatic wait_trigger(input int limit, output int edge_seen);
    int counted;

    counted = triggers;
    repeat (limit) begin
      next_edge();
      if (triggers != counted) begin
        edge_seen = trigger_edge;
        return;
      end
    end
    fail($sformatf("no trigger within %0d edges of edge %0d", limit, acq_cycle - limit));
  endtask

  // The load of H by the trigger seen at edge trigger_seen
  task automatic check_load(input int trigger_seen, input logic [31:0] holdoff);
    int          sample;
    logic [31:0] value;

    sample = trigger_seen + load_after;
    while (acq_cycle < sample)
      next_edge();
    value = count_history[sample & 63];
    if (value !== holdoff + (loaded - SHORT) || busy_history[sample & 63] !== 1'b1)
      fail($sformatf("H = %h loaded as %h busy %b, expected %h", holdoff, value, busy_history[sample & 63],
                     holdoff + (loaded - SHORT)));
  endtask

  // ==========================================================================
  // Reference profile
  // ==========================================================================

  // Short holdoffs with an event in every cycle trigger every SHORT + 1
  // cycles. The profile is taken over one period before a trigger and must
  // repeat in the periods around it, and from one profile to the next.
  task automatic take_profile();
    logic [31:0] counts [0:3 * PERIOD];
    logic        busies [0:3 * PERIOD];
    int          edge_seen;
    int          edges [0:2];
    int          cycles [0:2];
    logic [31:0] earlier;

    wait_trigger(4 * PERIOD, edge_seen);
    for (int i = 0; i <= 3 * PERIOD; i++) begin
      counts[i] = count;
      busies[i] = busy;
      if (i % PERIOD == 0 && i < 3 * PERIOD) begin
        edges[i / PERIOD] = trigger_edge;
        cycles[i / PERIOD] = trigger_cycle;
      end
      if (i < 3 * PERIOD)
        next_edge();
    end
    for (int k = 1; k <= 2; k++)
      if (edges[k] != edge_seen + k * PERIOD || cycles[k] != cycles[0] + k * PERIOD)
        fail($sformatf("short holdoff: trigger of cycle %0d at edge %0d, expected cycle %0d at edge %0d", cycles[k],
                       edges[k], cycles[0] + k * PERIOD, edge_seen + k * PERIOD));

    for (int j = 1; j <= PERIOD; j++) begin
      if (profiled && (counts[2 * PERIOD - j] !== profile_count[j] || busies[2 * PERIOD - j] !== profile_busy[j]))
        fail($sformatf("short holdoff %0d edges before its trigger: count %0d busy %b, earlier %0d and %b", j,
                       counts[2 * PERIOD - j], busies[2 * PERIOD - j], profile_count[j], profile_busy[j]));
      profile_count[j] = counts[2 * PERIOD - j];
      profile_busy[j]  = busies[2 * PERIOD - j];
      if (counts[PERIOD - j] !== profile_count[j] || busies[PERIOD - j] !== profile_busy[j] ||
          counts[3 * PERIOD - j] !== profile_count[j] || busies[3 * PERIOD - j] !== profile_busy[j])
        fail($sformatf("short holdoffs differ %0d edges before their triggers", j));
      if (!profiled)
        $display("%0s: %0d edges before a trigger the count is %0d, busy %b", test, j, profile_count[j],
                 profile_busy[j]);
    end
    profiled = 1'b1;

    // Going back from the trigger the count rises by one an edge, or rests
    // at 0, but for the one step from the load.
    load_before = 0;
    for (int j = 1; j <= PERIOD; j++) begin
      earlier = (j == PERIOD) ? profile_count[1] : profile_count[j + 1];
      if (earlier != profile_count[j] + 32'd1 && !(earlier == 32'd0 && profile_count[j] == 32'd0)) begin
        if (load_before != 0)
          fail($sformatf("the short holdoff steps at %0d and %0d edges before its trigger", load_before, j));
        load_before = j;
      end
    end
    if (load_before == 0)
      fail("the short holdoff shows no load");
    loaded = profile_count[load_before];
    load_after = PERIOD - load_before;
    $display("%0s: H = %0d loads as %0d, sampled %0d edges after the trigger", test, SHORT, loaded, load_after);
  endtask

  // A count of the profile that a busy holdoff counts down through, which
  // is all that a forced count may take
  function automatic bit usable(input int j);
    return profile_busy[j] === 1'b1 && j <= load_before;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic step_from(input logic [31:0] value);
    put_count(value);
    next_edge();
    if (count !== value - 32'd1 || busy !== 1'b1)
      fail($sformatf("holdoff counter forced to %h: next %h busy %b", value, count, busy));
  endtask

  // Each upper bit alone, then with bit 0, and three patterns: the next edge
  // must count down by one through the borrow chain, with events held off.
  task automatic upper_bits(input int lowest);
    logic [31:0] value;
    int          counted;

    counted = triggers;
    for (int k = lowest; k < 32; k++) begin
      step_from(32'd1 << k);
      step_from((32'd1 << k) + 32'd1);
    end
    step_from(LARGEST);
    step_from(ODD);
    step_from(EVEN);
    repeat (QUIET_EDGES) begin
      value = count;
      next_edge();
      if (count !== value - 32'd1 || busy !== 1'b1)
        fail($sformatf("holdoff counter went from %h to %h, busy %b", value, count, busy));
    end
    if (triggers != counted)
      fail($sformatf("%0d triggers while the counter held upper bits", triggers - counted));
    $display("%0s: bits %0d to 31 counted down and held events off", test, lowest);
  endtask

  // Forced to a count of the profile, the counter must run out as the short
  // holdoff does and trigger exactly as many edges later. The next load
  // then takes the H applied.
  task automatic run_out(input int j, input logic [31:0] holdoff);
    int start;
    int counted;
    int edge_seen;

    counted = triggers;
    put_count(profile_count[j]);
    start = acq_cycle;
    for (int i = 1; i < j; i++) begin
      next_edge();
      if (count !== profile_count[j - i] || busy !== profile_busy[j - i])
        fail($sformatf("forced to %0d: count %0d busy %b after %0d edges, expected %0d and %b", profile_count[j],
                       count, busy, i, profile_count[j - i], profile_busy[j - i]));
    end
    if (triggers != counted)
      fail($sformatf("forced to %0d: trigger at edge %0d, %0d edges early", profile_count[j], trigger_edge,
                     start + j - trigger_edge));
    wait_trigger(1, edge_seen);
    if (edge_seen != start + j || trigger_cycle != edge_seen - latency + 1)
      fail($sformatf("forced to %0d at edge %0d: trigger of cycle %0d at edge %0d, expected edge %0d",
                     profile_count[j], start, trigger_cycle, edge_seen, start + j));
    check_load(edge_seen, holdoff);
    $display("%0s: forced to %0d, triggered %0d edges later, then loaded %h", test, profile_count[j], j,
             holdoff + (loaded - SHORT));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int target;
    int edge_seen;
    int ends;
    int shortest;

    test = "holdoff_counter";
    void'($value$plusargs("test=%s", test));
    errors    = 0;
    triggers  = 0;
    latency   = 0;
    profiled  = 1'b0;
    checking  = 1'b0;
    acq_high  = 0;
    acq_cycle = -3;
    rst_acq_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = ADDR_UNUSED;
    reg_wdata = 32'd0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 4'd0;

    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_acq);
    rst_acq_n = 1'b1;
    repeat (4) next_edge();
    checking = 1'b1;

    // channel 0 and the short holdoff, continuous
    write_reg(ADDR_THRESHOLD, THRESHOLD);
    write_reg(ADDR_QUALIFY, 32'd4);
    write_reg(ADDR_WIDTH_MIN, 32'd100);
    write_reg(ADDR_WIDTH_MAX, 32'd300);
    write_reg(ADDR_MODE, 32'd1);
    write_reg(ADDR_HOLDOFF, SHORT);
    read_reg(ADDR_HOLDOFF, SHORT);
    command(CMD_APPLY | CMD_ARM, target);
    take_profile();

    // the largest H, loaded by the first trigger from the apply's cycle on
    apply_holdoff(LARGEST, target);
    do
      wait_trigger(2 * PERIOD + latency, edge_seen);
    while (trigger_cycle < target);
    check_load(edge_seen, LARGEST);

    // upper bits, then each count of the profile running out
    upper_bits(3);
    ends = 0;
    shortest = 0;
    for (int j = 1; j <= load_before; j++)
      if (usable(j)) begin
        run_out(j, LARGEST);
        ends++;
        if (shortest == 0)
          shortest = j;
      end
    if (ends < int'(SHORT) - 1)
      fail($sformatf("only %0d counts of the short holdoff can be forced", ends));

    // other loads through a holdoff in progress, each bit both ways
    apply_holdoff(ODD, target);
    run_out(load_before, ODD);
    upper_bits(8);
    apply_holdoff(EVEN, target);
    run_out(load_before, EVEN);
    apply_holdoff(SHORT, target);
    run_out(shortest, SHORT);
    take_profile();

    $display("%0s: %0d triggers, latency %0d, last edge %0d", test, triggers, latency, acq_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
