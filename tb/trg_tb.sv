// ============================================================================
// trg_tb.sv : self-checking testbench of trg_top
// ============================================================================

`timescale 1ns/1ps

module trg_tb;

  import trg_tb_pkg::*;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int MAX_SAMPLES  = 16384;
  localparam int MAX_TRIGGERS = 8192;
  localparam int MAX_OPS      = 4096;
  localparam int MAX_PARAMS   = 256;
  localparam int MAX_WINDOW   = 2048;

  // parameter words
  localparam int P_SEGMENTS     = 0;
  localparam int P_OPS          = 1;
  localparam int P_WATCHDOG     = 2;
  localparam int P_WINDOW_FIRST = 3;
  localparam int P_WINDOW_LAST  = 4;
  localparam int P_FIGURES      = 5;
  localparam int P_HOLDS        = 6;
  localparam int P_SCAN_TESTS   = 7;
  localparam int P_SEGMENT      = 8;
  localparam int P_HOLD         = 192;
  localparam int MAX_HOLDS      = 32;

  // scan mode test, which runs the workload case before and after scan mode
  localparam string SCAN_TEST      = "scan_mode";
  localparam string SCAN_CASE      = "workload";
  localparam int    SCAN_REG_EDGES = 48;

  // script operations
  localparam int OP_END         = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_READ        = 2;
  localparam int OP_TIMEBASE    = 3;
  localparam int OP_LOG_DUMP    = 4;
  localparam int OP_LOG_RUN     = 5;
  localparam int OP_WAIT        = 6;
  localparam int OP_REG_RESET   = 7;
  localparam int OP_ACQ_RESET   = 8;
  localparam int OP_LOG_LIVE    = 9;
  localparam int OP_MARGIN      = 10;
  localparam int OP_FAULT       = 11;
  localparam int OP_MBIST_START = 12;
  localparam int OP_MBIST_END   = 13;
  localparam int OP_EVENT       = 14;
  localparam int OP_REG_PULSE   = 15;
  localparam int OP_MBIST_SEEN  = 16;

  // flags of OP_WRITE, OP_READ and OP_MBIST_END
  localparam int WRITE_DEADLINE = 1;
  localparam int READ_NO_PORT_B = 1;
  localparam int END_COMPLETE   = 1;

  // address of OP_FAULT that clears every fault
  localparam int FAULTS_CLEAR = 16'hFFFF;

  // events of OP_EVENT
  localparam int EVENT_FEEDER_OPS    = 1;
  localparam int EVENT_PORT_A_WRITES = 2;
  localparam int EVENT_PORT_B_READS  = 3;
  localparam int EVENT_PORT_B_CLOSES = 4;
  localparam int EVENT_RESUME        = 5;

  // flags of OP_ACQ_RESET
  localparam int ACQ_RESET_WAITING = 1;
  localparam int ACQ_RESET_DURING  = 2;
  localparam int ACQ_RESET_AFTER   = 4;
  localparam int ACQ_RESET_ACCESS  = 8;
  localparam int ACQ_RESET_READ    = 16;
  localparam int ACQ_RESET_SHORT   = 32;

  // phases of OP_REG_RESET counted in clk_reg edges or clk_acq cycles
  // after the request
  localparam int PHASE_EDGES = 6;
  localparam int PHASE_CYCLES = 7;

  // registers
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0001;
  localparam logic [15:0] ADDR_CMD          = 16'h0002;
  localparam logic [15:0] ADDR_TIMEBASE_LO  = 16'h0003;
  localparam logic [15:0] ADDR_TIMEBASE_HI  = 16'h0004;
  localparam logic [15:0] ADDR_LOG_COUNT    = 16'h0009;
  localparam logic [15:0] ADDR_LOG_CLEAR    = 16'h000A;
  localparam logic [15:0] ADDR_MBIST_CTRL   = 16'h000B;
  localparam logic [15:0] ADDR_MBIST_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_LOG          = 16'h1000;
  localparam logic [15:0] ADDR_UNUSED       = 16'h7FFF;
  localparam logic [31:0] ID_VALUE          = 32'h42575447;

  localparam int ACK_LIMIT = 64;

  // host rule for a command's target, from the TIMEBASE_LO read
  localparam int COMMAND_MARGIN = 256;
  localparam int COMMAND_LEAD   = 64;

  // ==========================================================================
  // Memory test
  // ==========================================================================

  localparam logic [31:0] MBIST_START = 32'h0001_0000;

  // Operations of each macro and edges from c in a whole test (interface
  // specification, section 11.2, and block specification, section 12.2).
  // The March C- ends with a read at c + 1,408 and its idle edge.
  localparam int FEEDER_READS   = 640;
  localparam int FEEDER_WRITES  = 640;
  localparam int LOG_READS      = 2560;
  localparam int LOG_WRITES     = 3072;
  localparam int PASS_READS     = 512;
  localparam int FEEDER_LAST_OP = 1408;
  localparam int FEEDER_OFF     = 1411;
  localparam int WORDS_FIRST    = 5634;
  localparam int WORDS_LAST     = 5889;

  // limit of an event wait, in clk_acq cycles
  localparam int EVENT_LIMIT = 12000;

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

  string        test;
  string        folder;
  real          acq_period;
  real          reg_period;

  logic [31:0]  params   [0:MAX_PARAMS-1];
  int           holds    [$];
  logic [527:0] samples  [0:MAX_SAMPLES-1];
  logic [127:0] expected [0:MAX_TRIGGERS-1];
  logic [191:0] script   [0:MAX_OPS-1];

  bit           seen_ok  [0:MAX_TRIGGERS-1];
  bit           logged   [0:MAX_TRIGGERS-1];
  logic [63:0]  seen_record [0:MAX_TRIGGERS-1];
  int           seen_edge   [0:MAX_TRIGGERS-1];
  bit           covered  [0:3][0:MAX_WINDOW-1];

  // acquisition side
  int  acq_high;
  int  acq_cycle;
  int  acq_edges;
  int  acq_reset_edges;
  bit  acq_check_on;

  // current segment
  int  segment;
  bit  segment_active;
  int  sample_offset;
  int  sample_count;
  int  trigger_offset;
  int  trigger_count;
  int  trigger_index;
  int  latency;

  // register side
  bit  reg_check_on;
  int  reg_reset_edges;
  bit  req_at_edge;
  logic [15:0] addr_at_edge;
  bit  rst_reg_at_edge;
  bit  rst_acq_at_edge;
  bit  ack_before;
  int  reg_accesses;
  int  ack_seen_cycle;

  // log clear times, in acquisition cycles
  int  clear_req_cycle;
  int  clear_ack_cycle;

  int  errors;
  bit  finishing;
  bit  trace;

  // cases of the run, given as test=first+second
  string cases [$];
  string root;

  // memory tests
  int          tests;
  int          mbist_first;
  int          fault_list [$];
  logic [17:0] fails_seen;
  int          resume_delay [2];
  int          acq_ticks;
  real         acq_edge_time;
  int          closes_seen;
  int          close_ticks [2];
  bit          pass_barred;
  int          opens_barred [2];
  int          reset_tick;
  int          reset_ahead;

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
  // State seen by the SRAM models
  // ==========================================================================

  always @(rst_acq_n) begin
    trg_sram_pkg::acq_reset = (rst_acq_n !== 1'b1);
    if (rst_acq_n !== 1'b1)
      trg_sram_pkg::acq_resets++;
  end

  always @(rst_reg_n) begin
    trg_sram_pkg::reg_reset = (rst_reg_n !== 1'b1);
    if (rst_reg_n !== 1'b1)
      trg_sram_pkg::reg_resets++;
  end

  always @(scan_mode)
    trg_sram_pkg::scan_mode = (scan_mode === 1'b1);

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

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("cycle %0d lane %0d frac %0d kind %0d channel %0d overrun %0d",
                     record[47:0], record[51:48], record[56:52], record[58:57], record[60:59], record[61]);
  endfunction

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load_case(input string name);
    folder = {root, "/", name};
    for (int i = 0; i < MAX_PARAMS; i++)
      params[i] = 32'd0;
    $readmemh({folder, "/params.mem"}, params);
    $readmemh({folder, "/samples.mem"}, samples);
    $readmemh({folder, "/triggers.mem"}, expected);
    $readmemh({folder, "/script.mem"}, script);
    holds.delete();
    for (int i = 0; i < int'(params[P_HOLDS]) && i < MAX_HOLDS; i++) begin
      holds.push_back(int'(params[P_HOLD + 2 * i]));
      holds.push_back(int'(params[P_HOLD + 2 * i + 1]));
    end

    if (params[P_SEGMENTS] == 32'd0) begin
      $display("no case files under %0s", folder);
      fail("case files missing");
    end
  endtask

  // A run of several cases names them joined by +, and runs each after a
  // reset of both domains.
  initial begin
    int start;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    root = "tests/cases/trg_tb";
    void'($value$plusargs("cases=%s", root));
    acq_period = 6.666;
    void'($value$plusargs("period_ns=%f", acq_period));
    reg_period = 20.0;
    trace = $test$plusargs("trace");

    cases.delete();
    if (test == SCAN_TEST) begin
      cases.push_back(SCAN_CASE);
    end else begin
      start = 0;
      for (int i = 0; i <= test.len(); i++) begin
        if (i == test.len() || test.getc(i) == "+") begin
          cases.push_back(test.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    load_case(cases[0]);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_acq = 1'b0;
    #0.5;
    forever #(acq_period / 2.0) clk_acq = ~clk_acq;
  end

  // clk_reg starts out of phase with clk_acq, asynchronous from then on
  initial begin
    clk_reg = 1'b0;
    #1.9;
    forever #(reg_period / 2.0) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Acquisition edges
  // ==========================================================================

  // Inputs change and outputs are checked on falling edges, so that no
  // value the design samples changes at its active edge.

  // Port B closes in clk_reg, and the close is taken at the first clk_acq
  // edge after it. The two clocks never share an edge time.
  always @(posedge clk_acq) begin
    acq_ticks++;
    acq_edge_time = $realtime;
    if (trg_sram_pkg::b_closes[0] != closes_seen) begin
      closes_seen = trg_sram_pkg::b_closes[0];
      if (closes_seen == 1 || closes_seen == 2)
        close_ticks[closes_seen - 1] = acq_ticks;
    end
    acq_edges++;
    if (rst_acq_n !== 1'b1) begin
      acq_high = 0;
      acq_reset_edges++;
      if (acq_reset_edges >= 2)
        acq_check_on = 1'b1;
    end else begin
      acq_high++;
    end
    acq_cycle = acq_high - 3;
    if (acq_edges > params[P_WATCHDOG] && params[P_WATCHDOG] != 0 && !finishing)
      fail($sformatf("watchdog: %0d clk_acq cycles without an end of run", acq_edges));
  end

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  // Before edge 0 the pins carry valid noise, which the feeders must not take.
  always @(negedge clk_acq) begin
    int           next_edge;
    logic [527:0] word;

    next_edge = acq_high - 2;
    word = '0;
    if (segment_active && next_edge >= 0 && next_edge < sample_count) begin
      word = samples[held_line(sample_offset + next_edge, holds)];
    end else if (next_edge < 0) begin
      for (int k = 0; k < 4; k++)
        word[132 * k +: 129] = {1'b1, $urandom, $urandom, $urandom, $urandom};
    end
    smp_ch0_data  = word[127:0];
    smp_ch0_valid = word[128];
    smp_ch1_data  = word[259:132];
    smp_ch1_valid = word[260];
    smp_ch2_data  = word[391:264];
    smp_ch2_valid = word[392];
    smp_ch3_data  = word[523:396];
    smp_ch3_valid = word[524];
  end

  // ==========================================================================
  // Trigger monitor
  // ==========================================================================

  always @(negedge clk_acq) begin
    logic [63:0]  record;
    logic [127:0] entry;
    int           measured;

    if (acq_check_on && !finishing) begin
      record = {2'b00, trig_overrun, trig_channel, trig_kind, trig_frac, trig_lane, trig_cycle};
      if (trig_valid === 1'b0) begin
        if (record !== 64'd0)
          fail($sformatf("trig_ fields not 0 while trig_valid is 0: %0s", record_text(record)));
      end else if (trig_valid !== 1'b1) begin
        fail("trig_valid is unknown");
      end else if (!segment_active || acq_high == 0) begin
        fail($sformatf("trigger while clk_acq is in reset: %0s", record_text(record)));
      end else if (trigger_index >= trigger_count) begin
        fail($sformatf("unexpected trigger %0d at edge %0d: %0s", trigger_index, acq_cycle, record_text(record)));
      end else begin
        entry = expected[trigger_offset + trigger_index];
        if (record !== entry[63:0])
          fail($sformatf("trigger %0d at edge %0d: expected %0s, got %0s", trigger_index, acq_cycle,
                         record_text(entry[63:0]), record_text(record)));
        measured = acq_cycle - int'(trig_cycle) + 1;
        if (latency == 0) begin
          latency = measured;
          if (latency < 1 || latency > 21)
            fail($sformatf("trigger latency %0d registers, limit 21", latency));
        end else if (measured != latency) begin
          fail($sformatf("trigger %0d (%0s) came after %0d registers, earlier ones after %0d",
                         trigger_index, record_text(record), measured, latency));
        end
        seen_ok[trigger_offset + trigger_index] = 1'b1;
        seen_record[trigger_index] = record;
        seen_edge[trigger_index] = acq_cycle;
        trigger_index++;
      end
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(posedge clk_reg) begin
    req_at_edge = reg_req;
    addr_at_edge = reg_addr;
    rst_reg_at_edge = rst_reg_n;
    rst_acq_at_edge = rst_acq_n;
    if (rst_reg_n !== 1'b1) begin
      reg_reset_edges++;
      if (reg_reset_edges >= 2)
        reg_check_on = 1'b1;
    end
  end

  always @(negedge clk_reg) begin
    if (reg_check_on && !finishing) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %h while reg_ack is 0", reg_rdata));
      if (!rst_reg_at_edge && reg_ack !== 1'b0)
        fail("reg_ack high during the clk_reg reset");
      if (reg_ack === 1'b1 && !ack_before && !req_at_edge)
        fail("reg_ack rose without a request");
      if (!rst_acq_at_edge && reg_ack === 1'b1 && !ack_before && addr_at_edge < ADDR_LOG && addr_at_edge != ADDR_ID)
        fail($sformatf("access to %h acknowledged while clk_acq is in reset", addr_at_edge));
      ack_before = (reg_ack === 1'b1);
    end
  end

  // ==========================================================================
  // Segments
  // ==========================================================================

  task automatic segment_open();
    int base;

    base = P_SEGMENT + 4 * segment;
    sample_offset  = int'(params[base]);
    sample_count   = int'(params[base + 1]);
    trigger_offset = int'(params[base + 2]);
    trigger_count  = int'(params[base + 3]);
    trigger_index  = 0;
    segment_active = 1'b1;
  endtask

  // A reset of clk_acq cuts a segment short. The triggers seen must be
  // exactly the model's that were due by the last edge before the reset.
  task automatic segment_close();
    int cut;
    int due;
    int used;
    logic [127:0] entry;

    segment_active = 1'b0;
    cut = acq_cycle;
    used = (latency == 0) ? 20 : latency;
    due = 0;
    for (int i = 0; i < trigger_count; i++) begin
      entry = expected[trigger_offset + i];
      if (int'(entry[47:0]) + used - 1 <= cut)
        due++;
    end
    if (trigger_index != due)
      fail($sformatf("segment %0d cut at edge %0d: %0d triggers seen, %0d due", segment, cut, trigger_index, due));
    segment++;
  endtask

  // ==========================================================================
  // Register accesses
  // ==========================================================================

  task automatic wait_ack(input logic level, input int limit, input string what);
    int count;

    count = 0;
    while (reg_ack !== level) begin
      @(negedge clk_reg);
      count++;
      if (count > limit) begin
        fail($sformatf("%0s: reg_ack did not go to %0d within %0d clk_reg cycles", what, level, limit));
        return;
      end
    end
  endtask

  task automatic request(input logic write, input logic [15:0] addr, input logic [31:0] data);
    reg_addr  = addr;
    reg_we    = write;
    reg_wdata = write ? data : 32'd0;
    reg_req   = 1'b1;
  endtask

  // Completes an access whose request is already raised. The host changes
  // its outputs once it has seen the acknowledge, which the protocol allows.
  task automatic complete(input int limit, output logic [31:0] data);
    string what;

    what = $sformatf("%0s of %h", reg_we ? "write" : "read", reg_addr);
    @(negedge clk_reg);
    wait_ack(1'b1, limit, what);
    ack_seen_cycle = acq_cycle;
    data = reg_rdata;
    if (reg_we && data !== 32'd0)
      fail($sformatf("%0s returned reg_rdata %h", what, data));
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = ADDR_UNUSED;
    reg_wdata = 32'd0;
    @(negedge clk_reg);
    wait_ack(1'b0, limit, what);
    @(negedge clk_reg);
    reg_accesses++;
  endtask

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int req_cycle, output int ack_cycle);
    request(write, addr, wdata);
    req_cycle = acq_cycle;
    complete(ACK_LIMIT, rdata);
    ack_cycle = acq_cycle;
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    int          req_cycle;
    int          ack_cycle;

    access(1'b0, addr, 32'd0, data, req_cycle, ack_cycle);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%0s: read of %h gave %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  // ==========================================================================
  // Log checks
  // ==========================================================================

  // Odd records are read high word first, which the port must allow.
  task automatic read_record(input int index, output logic [63:0] record);
    logic [31:0] low;
    logic [31:0] high;
    int          req_cycle;
    int          ack_cycle;

    if (index % 2 == 1)
      access(1'b0, ADDR_LOG + 16'(2 * index + 1), 32'd0, high, req_cycle, ack_cycle);
    access(1'b0, ADDR_LOG + 16'(2 * index), 32'd0, low, req_cycle, ack_cycle);
    if (index % 2 == 0)
      access(1'b0, ADDR_LOG + 16'(2 * index + 1), 32'd0, high, req_cycle, ack_cycle);
    record = {high, low};
  endtask

  task automatic check_above_count(input int count);
    logic [63:0] record;

    if (count < 256) begin
      read_record(count, record);
      if (record !== 64'd0)
        fail($sformatf("log record %0d at the count reads %h, expected 0", count, record));
      read_record(255, record);
      if (record !== 64'd0)
        fail($sformatf("log record 255 above the count %0d reads %h, expected 0", count, record));
    end
  endtask

  // Records are dumped in groups of up to four, low words in order and then
  // high words in reverse, so that reads of one half of different records
  // follow each other.
  task automatic log_dump(input int count, input int first, input int stride);
    logic [31:0]  low  [0:3];
    logic [31:0]  high [0:3];
    logic [63:0]  record;
    logic [127:0] entry;
    int           group [0:3];
    int           size;
    int           index;
    int           req_cycle;
    int           ack_cycle;

    // LOG_COUNT last, since every clk_acq access reloads the count copy
    read_check(ADDR_STATUS, (count == 256) ? 32'd4 : 32'd0, 32'd4, "STATUS.log_full");
    read_check(ADDR_LOG_COUNT, 32'(count), 32'hFFFFFFFF, "LOG_COUNT");
    index = 0;
    while (index < count) begin
      size = 0;
      while (size < 4 && index < count) begin
        group[size] = index;
        size++;
        if (index == count - 1)
          index = count;
        else if (index + stride >= count)
          index = count - 1;
        else
          index += stride;
      end

      for (int i = 0; i < size; i++)
        access(1'b0, ADDR_LOG + 16'(2 * group[i]), 32'd0, low[i], req_cycle, ack_cycle);
      for (int i = size - 1; i >= 0; i--)
        access(1'b0, ADDR_LOG + 16'(2 * group[i] + 1), 32'd0, high[i], req_cycle, ack_cycle);

      for (int i = 0; i < size; i++) begin
        record = {high[i], low[i]};
        entry = expected[trigger_offset + first + group[i]];
        if (record !== entry[63:0])
          fail($sformatf("log record %0d: expected %0s, got %h", group[i], record_text(entry[63:0]), record));
        logged[trigger_offset + first + group[i]] = 1'b1;
      end
    end
    check_above_count(count);
  endtask

  // The log after a clear among triggers must hold a contiguous run of the
  // trigger sequence that starts near the clear.
  task automatic log_run();
    logic [31:0] data;
    logic [63:0] record;
    int          count;
    int          first;
    int          lowest;
    int          highest;
    int          req_cycle;
    int          ack_cycle;

    access(1'b0, ADDR_LOG_COUNT, 32'd0, data, req_cycle, ack_cycle);
    count = int'(data[8:0]);
    if (data[31:9] !== 23'd0 || count > 256)
      fail($sformatf("LOG_COUNT reads %h", data));

    lowest = trigger_index;
    highest = trigger_index;
    for (int i = trigger_index - 1; i >= 0; i--)
      if (seen_edge[i] >= clear_req_cycle - 4)
        lowest = i;
    for (int i = trigger_index - 1; i >= 0; i--)
      if (seen_edge[i] > clear_ack_cycle + 4)
        highest = i;
    if (count == 0) begin
      if (highest != trigger_index)
        fail($sformatf("log empty after the clear, but trigger %0d came %0d cycles after it",
                       highest, seen_edge[highest] - clear_ack_cycle));
      return;
    end

    read_record(0, record);
    first = -1;
    for (int i = lowest; i <= highest && i < trigger_index; i++)
      if (first < 0 && seen_record[i] === record)
        first = i;
    if (first < 0) begin
      fail($sformatf("log record 0 after the clear (%0s) is none of triggers %0d to %0d",
                     record_text(record), lowest, highest));
      return;
    end
    if (count != ((trigger_index - first > 256) ? 256 : trigger_index - first))
      fail($sformatf("log holds %0d records from trigger %0d of %0d", count, first, trigger_index));
    for (int i = 1; i < count; i++) begin
      read_record(i, record);
      if (record !== seen_record[first + i])
        fail($sformatf("log record %0d after the clear: expected %0s, got %h", i,
                       record_text(seen_record[first + i]), record));
    end
    check_above_count(count);
    $display("log after the clear holds triggers %0d to %0d", first, first + count - 1);
  endtask

  // A read of the log while triggers arrive. The count must lie between the
  // triggers seen before the request and those seen by the acknowledge, and
  // records at and above it read 0 although they are being written.
  task automatic log_live(input int first, input int stride);
    logic [31:0]  data;
    logic [63:0]  record;
    logic [127:0] entry;
    int           count;
    int           least;
    int           most;
    int           index;
    int           req_cycle;
    int           ack_cycle;

    access(1'b0, ADDR_LOG_COUNT, 32'd0, data, req_cycle, ack_cycle);
    count = int'(data[8:0]);
    least = 0;
    most = 0;
    for (int i = first; i < trigger_index; i++) begin
      if (seen_edge[i] <= req_cycle - 2)
        least++;
      if (seen_edge[i] <= ack_cycle + 2)
        most++;
    end
    if (least > 256)
      least = 256;
    if (most > 256)
      most = 256;
    if (data[31:9] !== 23'd0 || count < least || count > most)
      fail($sformatf("LOG_COUNT reads %0d while triggers arrive, expected %0d to %0d", data, least, most));

    index = 0;
    while (index < count) begin
      read_record(index, record);
      entry = expected[trigger_offset + first + index];
      if (record !== entry[63:0])
        fail($sformatf("log record %0d: expected %0s, got %h", index, record_text(entry[63:0]), record));
      index += stride;
    end
    for (int i = count; i < count + 2 && i < 256; i++) begin
      read_record(i, record);
      if (record !== 64'd0)
        fail($sformatf("log record %0d at or above the count %0d reads %h, expected 0", i, count, record));
    end
  endtask

  // ==========================================================================
  // Resets of one domain
  // ==========================================================================

  // An access with rst_reg_n asserted in the given phase of its handshake:
  // 1 and 2 cycles after the request, 3 with the acknowledge seen and the
  // request still high, 4 after the request fell, 5 after the acknowledge
  // fell, 6 and 7 a given number of clk_reg edges or clk_acq cycles after
  // the request, which span its trip to clk_acq and the way back.
  // After a read, another register may be read back, with data its value.
  task automatic reg_reset_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                                  input logic [31:0] old, input int phase, input int edges, input int length,
                                  input logic [15:0] other);
    logic [31:0] value;

    request(write, addr, data);
    case (phase)
      1: @(posedge clk_reg);
      2: repeat (2) @(posedge clk_reg);
      PHASE_EDGES: repeat (edges) @(posedge clk_reg);
      PHASE_CYCLES: repeat (edges) @(negedge clk_acq);
      default: begin
        @(negedge clk_reg);
        wait_ack(1'b1, ACK_LIMIT, "access before a clk_reg reset");
        if (phase >= 4) begin
          reg_req = 1'b0;
          if (phase == 5) begin
            @(negedge clk_reg);
            wait_ack(1'b0, ACK_LIMIT, "access before a clk_reg reset");
          end
        end
        @(posedge clk_reg);
      end
    endcase
    #1;
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = ADDR_UNUSED;
    reg_wdata = 32'd0;

    // the reset is asynchronous, so the port clears before the next edge
    #1;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
      fail($sformatf("reg_ack %b and reg_rdata %h 1 ns after rst_reg_n fell in phase %0d", reg_ack, reg_rdata,
                     phase));
    repeat (length) @(negedge clk_reg);

    // the read-back is requested in the first clk_reg cycle after the reset
    rst_reg_n = 1'b1;
    request(1'b0, (!write && other != 16'd0) ? other : addr, 32'd0);
    complete(ACK_LIMIT, value);
    if (!write && other != 16'd0 && value !== data)
      fail($sformatf("clk_reg reset in phase %0d of a read of %h: %h then reads %h, expected %h",
                     phase, addr, other, value, data));
    else if (!write && other == 16'd0 && value !== old)
      fail($sformatf("clk_reg reset in phase %0d of a read of %h: read again gives %h, expected %h",
                     phase, addr, value, old));
    else if (value !== old && value !== data)
      fail($sformatf("clk_reg reset in phase %0d of a write of %h to %h: reads %h, expected %h or %h",
                     phase, data, addr, value, old, data));
    else if (write && phase >= PHASE_EDGES)
      $display("clk_reg reset in phase %0d after %0d: write to %h %0s", phase, edges, addr,
               (value === data) ? "done" : "dropped");
    else if (write)
      $display("clk_reg reset in phase %0d: write to %h %0s", phase, addr, (value === data) ? "done" : "dropped");
  endtask

  // With ACQ_RESET_ACCESS the reset falls a given number of clk_acq cycles
  // into an access. An access that the port acknowledged before the reset
  // was carried out on the old state, which the reset clears, and any other
  // is carried out on the reset state once the domain runs again. For a
  // read, data is the value before the reset and value the one after it.
  // ACQ_RESET_SHORT makes the reset a pulse of 1 ns just after the falling
  // edge of cycle start, which no rising edge samples.
  task automatic acq_reset(input int flags, input logic [15:0] addr, input logic [31:0] data,
                           input logic [31:0] value, input int length, input int delay, input int start);
    logic [31:0] result;
    logic        write;
    bit          acknowledged;
    bit          waiting;

    // Assert just after a falling edge, when the monitor has taken every
    // trigger registered so far, so that the cut is exact.
    write = !(flags & ACQ_RESET_READ);
    waiting = (flags & (ACQ_RESET_WAITING | ACQ_RESET_ACCESS)) != 0;
    if (waiting)
      request(write, addr, data);
    if (flags & ACQ_RESET_SHORT) begin
      while (acq_cycle < start)
        @(negedge clk_acq);
    end else begin
      repeat (delay + 1) @(negedge clk_acq);
    end
    #1;
    acknowledged = (reg_ack === 1'b1);
    pass_barred = 1'b1;
    opens_barred[0] = trg_sram_pkg::b_opens[0];
    opens_barred[1] = trg_sram_pkg::b_opens[1];
    rst_acq_n = 1'b0;
    segment_close();
    $display("clk_acq reset at edge %0d of segment %0d", acq_cycle, segment - 1);
    #1;
    if (trig_valid !== 1'b0)
      fail("trig_valid 1 ns after rst_acq_n fell");

    // Edge 0 of the domain is then the third rising edge after the pulse.
    if (flags & ACQ_RESET_SHORT) begin
      rst_acq_n = 1'b1;
      acq_high = 0;
      segment_open();
      @(negedge clk_reg);
      return;
    end

    @(negedge clk_reg);
    if (waiting && acknowledged) begin
      complete(ACK_LIMIT, result);
      if (!write && result !== data)
        fail($sformatf("read of %h acknowledged before the clk_acq reset gave %h, expected %h", addr, result, data));
      waiting = 1'b0;
    end
    if (flags & ACQ_RESET_DURING) begin
      read_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID during the clk_acq reset");
      read_check(ADDR_LOG, 32'd0, 32'hFFFFFFFF, "log during the clk_acq reset");
      read_check(ADDR_LOG + 16'd1, 32'd0, 32'hFFFFFFFF, "log during the clk_acq reset");
    end
    repeat (length) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b0)
        fail("access acknowledged while clk_acq is in reset");
    end

    @(negedge clk_acq);
    rst_acq_n = 1'b1;
    segment_open();

    if (waiting) begin
      complete(ACK_LIMIT, result);
      if (!write && result !== value)
        fail($sformatf("read of %h waiting across the clk_acq reset gave %h, expected %h", addr, result, value));
    end
    if (flags & ACQ_RESET_ACCESS) begin
      request(1'b0, addr, 32'd0);
      complete(ACK_LIMIT, result);
      if (result !== ((write && !acknowledged) ? data : value))
        fail($sformatf("clk_acq reset %0d cycles into a %0s of %h: %h then reads %h, expected %h", delay,
                       write ? "write" : "read", addr, addr, result, (write && !acknowledged) ? data : value));
      $display("clk_acq reset %0d cycles into a %0s of %h: %0s", delay, write ? "write" : "read", addr,
               acknowledged ? "acknowledged before it" : "carried out after it");
    end
    if (!(flags & (ACQ_RESET_WAITING | ACQ_RESET_AFTER | ACQ_RESET_ACCESS)))
      @(negedge clk_reg);
    if (flags & ACQ_RESET_AFTER) begin
      @(negedge clk_reg);
      request(1'b0, addr, 32'd0);
      complete(ACK_LIMIT, result);
      if (result !== value)
        fail($sformatf("read of %h in the first clk_reg cycle after the clk_acq reset gave %h, expected %h",
                       addr, result, value));
    end
  endtask

  // ==========================================================================
  // Command at the host margin
  // ==========================================================================

  // The target of a command counts from the value read from TIMEBASE_LO. A
  // first read measures how far that value lies from the request, so that
  // the second read returns a value just at the margin before the target.
  // The CMD write follows it at once.
  task automatic margin_command(input logic [31:0] command, input int target);
    logic [31:0] result;
    int          req_cycle;
    int          ack_cycle;
    int          lead;
    int          ahead;

    access(1'b0, ADDR_TIMEBASE_LO, 32'd0, result, req_cycle, ack_cycle);
    lead = int'(result) - req_cycle;
    wait_cycle(target - COMMAND_MARGIN - lead - 1);
    access(1'b0, ADDR_TIMEBASE_LO, 32'd0, result, req_cycle, ack_cycle);
    ahead = target - int'(result);
    if (ahead < COMMAND_MARGIN || ahead > COMMAND_MARGIN + 6)
      fail($sformatf("TIMEBASE_LO read %0d cycles before the target %0d, not at the margin of %0d",
                     ahead, target, COMMAND_MARGIN));
    if (int'(command[15:0]) != target % 65536)
      fail($sformatf("CMD %h does not name the target %0d", command, target));
    access(1'b1, ADDR_CMD, command, result, req_cycle, ack_cycle);
    $display("CMD %h requested at cycle %0d after TIMEBASE_LO read %0d, target %0d", command, req_cycle,
             target - ahead, target);
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================

  // Clock edge times that the SRAM models give, as cycles of the segment and
  // as clk_acq edges of the run
  function automatic int cycle_at(input real moment);
    if (moment < 0.0)
      return -1;
    return acq_cycle - $rtoi((acq_edge_time - moment) / acq_period + 0.5);
  endfunction

  function automatic int tick_at(input real moment);
    return acq_ticks - $rtoi((acq_edge_time - moment) / acq_period + 0.5);
  endfunction

  task automatic models_verdict();
    if (trg_sram_pkg::quiet_errors != 0)
      fail($sformatf("%0d SRAM operations next to a change of a BIST enable", trg_sram_pkg::quiet_errors));
    if (trg_sram_pkg::scan_errors != 0)
      fail($sformatf("a BIST enable at 1 with scan_mode 1 at %0d clock edges", trg_sram_pkg::scan_errors));
    if (trg_sram_pkg::pin_errors != 0)
      fail($sformatf("%0d errors on the SRAM clocks or reads", trg_sram_pkg::pin_errors));
  endtask

  task automatic fault_op(input int macro, input int kind, input int address, input int other);
    if (macro == FAULTS_CLEAR) begin
      trg_sram_pkg::faults_clear();
      fault_list.delete();
    end else begin
      trg_sram_pkg::fault_add(trg_sram_pkg::macro_path(macro), kind, address, other);
      fault_list.push_back(macro);
      fault_list.push_back(kind);
      fault_list.push_back(address);
      fault_list.push_back(other);
    end
  endtask

  // The models' counts and times start again with each start request.
  task automatic mbist_start(input logic [31:0] value, input int first);
    logic [31:0] result;
    int          req_cycle;
    int          ack_cycle;

    if (acq_cycle > first - COMMAND_LEAD)
      fail($sformatf("script late: MBIST_CTRL %h requested at cycle %0d for cycle %0d", value, acq_cycle, first));
    pass_barred = 1'b0;
    reset_ahead = 0;
    trg_sram_pkg::activity_clear();
    closes_seen = 0;
    close_ticks[0] = -1;
    close_ticks[1] = -1;
    mbist_first = first;
    tests++;
    access(1'b1, ADDR_MBIST_CTRL, value, result, req_cycle, ack_cycle);
    $display("memory test %0d: MBIST_CTRL %h requested at cycle %0d for cycle %0d, %0d faults", tests, value,
             req_cycle, first, fault_list.size() / 4);
  endtask

  task automatic expect_count(input string what, input int got, input int want);
    if (got != want)
      fail($sformatf("memory test from cycle %0d: %0s %0d, expected %0d", mbist_first, what, got, want));
  endtask

  // Operations and edges of a whole test, from c
  task automatic check_whole_test();
    string name;
    int    port;

    for (int index = 0; index < trg_sram_pkg::MACROS; index++) begin
      name = trg_sram_pkg::macro_path(index);
      expect_count({name, " BIST enable first 1 at edge c +"},
                   cycle_at(trg_sram_pkg::a_on_time[index]) - mbist_first, 1);
      expect_count({name, " first BIST operation at edge c +"},
                   cycle_at(trg_sram_pkg::a_first_time[index]) - mbist_first, 2);
      if (index < trg_sram_pkg::LOG_LOW) begin
        expect_count({name, " last BIST operation at edge c +"},
                     cycle_at(trg_sram_pkg::a_last_time[index]) - mbist_first, FEEDER_LAST_OP);
        expect_count({name, " BIST enable first 0 at edge c +"},
                     cycle_at(trg_sram_pkg::a_off_time[index]) - mbist_first, FEEDER_OFF);
        expect_count({name, " BIST reads"}, trg_sram_pkg::a_reads[index], FEEDER_READS);
        expect_count({name, " BIST writes"}, trg_sram_pkg::a_writes[index], FEEDER_WRITES);
      end else begin
        port = index - trg_sram_pkg::LOG_LOW;
        expect_count({name, " first address word at edge c +"},
                     cycle_at(trg_sram_pkg::a_mark_time[index][0]) - mbist_first, WORDS_FIRST);
        expect_count({name, " last address word at edge c +"},
                     cycle_at(trg_sram_pkg::a_mark_time[index][1]) - mbist_first, WORDS_LAST);
        expect_count({name, " port A BIST reads"}, trg_sram_pkg::a_reads[index], LOG_READS);
        expect_count({name, " port A BIST writes"}, trg_sram_pkg::a_writes[index], LOG_WRITES);
        expect_count({name, " port B BIST reads"}, trg_sram_pkg::b_reads[port], PASS_READS);
        expect_count({name, " port B opens"}, trg_sram_pkg::b_opens[port], 2);
        expect_count({name, " port B closes"}, trg_sram_pkg::b_closes[port], 2);
        if (trg_sram_pkg::a_off_time[index] < 0.0)
          fail($sformatf("memory test from cycle %0d: %0s port A never closed", mbist_first, name));
      end
    end

    // clk_acq edges from each close of port B to the edge at which port A
    // goes on: the first inverse word, and the close of port A
    resume_delay[0] = tick_at(trg_sram_pkg::a_mark_time[trg_sram_pkg::LOG_LOW][2]) - close_ticks[0];
    resume_delay[1] = tick_at(trg_sram_pkg::a_off_time[trg_sram_pkg::LOG_LOW]) - close_ticks[1];
    $display("memory test %0d: port A went on %0d and %0d clk_acq edges after port B closed, closed at edge c + %0d",
             tests, resume_delay[0], resume_delay[1],
             cycle_at(trg_sram_pkg::a_off_time[trg_sram_pkg::LOG_LOW]) - mbist_first);
  endtask

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  task automatic report_faults(input logic [31:0] status);
    int macro;
    int kind;

    for (int i = 0; i + 3 < fault_list.size(); i += 4) begin
      macro = fault_list[i];
      kind = fault_list[i + 1];
      $display("fault table: test %2d | %0s | %0s | %0s | macro %2d | word %3d %0s %3d | fail bits %05h | own %0d",
               tests, padded(trg_sram_pkg::fault_name(kind), 12),
               (macro < trg_sram_pkg::LOG_LOW) ? "1P 64x64 " : "2P 256x32",
               padded(trg_sram_pkg::macro_path(macro), 30), macro, fault_list[i + 2],
               (kind == trg_sram_pkg::FAULT_ALIAS_A || kind == trg_sram_pkg::FAULT_ALIAS_B) ? "reaches" : "bit    ",
               fault_list[i + 3], status[21:4], status[4 + macro]);
    end
  endtask

  // The hand-over delays follow the phase of the two clocks, so a reset
  // placed from the last whole test may miss its edge by one.
  task automatic reset_landing();
    int ahead;

    if (trg_sram_pkg::a_off_time[trg_sram_pkg::LOG_LOW] < 0.0)
      fail($sformatf("memory test from cycle %0d: port A never closed", mbist_first));
    ahead = tick_at(trg_sram_pkg::a_off_time[trg_sram_pkg::LOG_LOW]) - reset_tick;
    $display("memory test %0d: clk_reg reset fell just after edge E - %0d, port A closed at edge E = c + %0d",
             tests, ahead, cycle_at(trg_sram_pkg::a_off_time[trg_sram_pkg::LOG_LOW]) - mbist_first);
    if (ahead != reset_ahead)
      fail($sformatf("memory test from cycle %0d: clk_reg reset fell just after edge E - %0d, not E - %0d",
                     mbist_first, ahead, reset_ahead));
  endtask

  // Polls MBIST_STATUS until the test has ended. A poll that finds it
  // running must show no fail bit beyond the expected ones, and the first
  // that finds it ended must lie between the cycles given.
  task automatic mbist_end(input logic [31:0] want, input int earliest, input int latest, input bit complete);
    logic [31:0] result;
    int          req_cycle;
    int          ack_cycle;

    forever begin
      access(1'b0, ADDR_MBIST_STATUS, 32'd0, result, req_cycle, ack_cycle);
      if (result[2:0] !== 3'b001)
        break;
      if (result[31:22] !== 10'd0 || result[3] !== 1'b0 || (result[21:4] & ~want[21:4]) !== 18'd0)
        fail($sformatf("MBIST_STATUS reads %h while the test runs, expected fail bits within %05h", result,
                       want[21:4]));
      if (req_cycle > latest)
        fail($sformatf("memory test from cycle %0d still running at cycle %0d, limit %0d", mbist_first,
                       req_cycle, latest));
    end
    if (ack_cycle < earliest)
      fail($sformatf("memory test from cycle %0d ended by cycle %0d, before %0d", mbist_first, ack_cycle, earliest));
    report_faults(result);
    if (reset_ahead != 0)
      reset_landing();
    if (result !== want)
      fail($sformatf("memory test from cycle %0d: MBIST_STATUS %h, expected %h", mbist_first, result, want));
    fails_seen |= result[21:4];
    models_verdict();
    if (complete)
      check_whole_test();
    $display("memory test %0d from cycle %0d: MBIST_STATUS %h, ended by cycle %0d", tests, mbist_first, result,
             ack_cycle);
  endtask

  function automatic int event_count(input int kind);
    case (kind)
      EVENT_FEEDER_OPS:    return trg_sram_pkg::a_reads[0] + trg_sram_pkg::a_writes[0];
      EVENT_PORT_A_WRITES: return trg_sram_pkg::a_writes[trg_sram_pkg::LOG_LOW];
      EVENT_PORT_B_READS:  return trg_sram_pkg::b_reads[0];
      EVENT_PORT_B_CLOSES: return closes_seen;
      default:             return 0;
    endcase
  endfunction

  // Waits at falling clk_acq edges for an event of the test, then for extra
  // edges. EVENT_RESUME instead lands extra edges before the edge at which
  // port A goes on after hand-over count (the first inverse word, or the
  // close of port A), as far after the close of port B as in the last whole
  // test. With extra 0 a reset then comes just before that edge.
  task automatic event_wait(input int kind, input int count, input int extra);
    int waited;

    waited = 0;
    if (kind == EVENT_RESUME) begin
      if (resume_delay[count - 1] < 4)
        fail("no whole test has measured the hand-overs");
      while (close_ticks[count - 1] < 0) begin
        @(negedge clk_acq);
        if (++waited > EVENT_LIMIT)
          fail($sformatf("port B did not close %0d times", count));
      end
      while (acq_ticks < close_ticks[count - 1] + resume_delay[count - 1] - 1 - extra)
        @(negedge clk_acq);
      return;
    end else begin
      while (event_count(kind) < count) begin
        @(negedge clk_acq);
        if (++waited > EVENT_LIMIT)
          fail($sformatf("event %0d of the memory test from cycle %0d: %0d of %0d", kind, mbist_first,
                         event_count(kind), count));
      end
    end
    repeat (extra) @(negedge clk_acq);
  endtask

  // rst_reg_n for length clk_reg cycles, or 2 ns when length is 0, then
  // MBIST_STATUS in the first clk_reg cycle after it. It reads the final
  // status, or running with no fail bit beyond it. Port B must not open
  // again until the next start. A reset meant to fall just after edge
  // E - ahead is checked against the close of port A once the test ends.
  task automatic reg_pulse(input int length, input logic [31:0] want, input int ahead);
    logic [31:0] result;

    #1;
    reset_tick = acq_ticks;
    reset_ahead = ahead;
    $display("clk_reg reset %0s at edge c + %0d: port A writes %0d, port B reads %0d and closes %0d, %0s%0s",
             (length == 0) ? "pulsed" : "held", acq_cycle - mbist_first,
             trg_sram_pkg::a_writes[trg_sram_pkg::LOG_LOW], trg_sram_pkg::b_reads[0], trg_sram_pkg::b_closes[0],
             trg_sram_pkg::a_enabled[trg_sram_pkg::LOG_LOW] ? "port A open" : "port A closed",
             trg_sram_pkg::b_enabled[0] ? ", port B open" : "");
    pass_barred = 1'b1;
    opens_barred[0] = trg_sram_pkg::b_opens[0];
    opens_barred[1] = trg_sram_pkg::b_opens[1];
    rst_reg_n = 1'b0;
    if (length == 0)
      #2;
    else
      repeat (length) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    request(1'b0, ADDR_MBIST_STATUS, 32'd0);
    complete(ACK_LIMIT, result);
    if (result !== want && !(result[2:0] === 3'b001 && result[31:22] === 10'd0 && result[3] === 1'b0 &&
                             (result[21:4] & ~want[21:4]) === 18'd0))
      fail($sformatf("MBIST_STATUS reads %h in the first clk_reg cycle after the reset, expected %h or running",
                     result, want));
  endtask

  task automatic mbist_seen(input logic [31:0] mask);
    $display("%0s: fail bits seen over the run %05h, %0d of 18", test, fails_seen, $countones(fails_seen));
    if ((fails_seen & mask[17:0]) !== mask[17:0])
      fail($sformatf("fail bits %05h never seen set", mask[17:0] & ~fails_seen));
  endtask

  // A log read during a test returns 0 without enabling port B.
  task automatic quiet_read(input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask);
    int enabled;

    enabled = trg_sram_pkg::b_functional[0] + trg_sram_pkg::b_functional[1];
    read_check(addr, value, mask, "read during a memory test");
    if (trg_sram_pkg::b_functional[0] + trg_sram_pkg::b_functional[1] != enabled)
      fail($sformatf("read of %h during a memory test enabled port B", addr));
  endtask

  always @(negedge clk_reg) begin
    if (pass_barred && !finishing &&
        (trg_sram_pkg::b_opens[0] != opens_barred[0] || trg_sram_pkg::b_opens[1] != opens_barred[1]))
      fail("port B opened after a reset without a new start");
  end

  // A memory test with scan mode in its feeder March C- or its first pass.
  // Every BIST enable must then be 0, which the SRAM models check, and both
  // domains are reset after it.
  task automatic scan_memory_test(input bit pass, input bit gates_bound);
    logic [31:0] result;
    int          req_cycle;
    int          ack_cycle;
    int          target;
    int          waited;
    int          enabled;

    access(1'b0, ADDR_TIMEBASE_LO, 32'd0, result, req_cycle, ack_cycle);
    target = (int'(result) + COMMAND_MARGIN) & 32'hFFFE;
    mbist_start(MBIST_START | 32'(target), target);
    waited = 0;
    while (pass ? trg_sram_pkg::b_reads[0] < 32 : trg_sram_pkg::a_writes[0] < 100) begin
      @(negedge clk_acq);
      if (++waited > EVENT_LIMIT)
        fail("memory test before scan mode did not reach its step");
    end
    enabled = trg_sram_pkg::enabled_count();
    $display("%0s: %0d BIST enables at 1 in the %0s before scan mode", test, enabled,
             pass ? "first pass" : "feeder March C-");
    if (enabled != (pass ? 4 : trg_sram_pkg::MACROS))
      fail($sformatf("%0d BIST enables at 1 before scan mode", enabled));
    scan_window(gates_bound);
    restart();
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic wait_cycle(input int cycle);
    while (acq_cycle < cycle || !segment_active || acq_high < 3)
      @(negedge clk_reg);
  endtask

  task automatic run_op(input logic [191:0] op);
    int          code;
    int          flags;
    int          latest;
    int          start;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] aux;
    logic [31:0] result;
    int          req_cycle;
    int          ack_cycle;

    code   = int'(op[7:0]);
    flags  = int'(op[15:8]);
    latest = int'(op[31:16]);
    start  = int'(op[63:32]);
    addr  = op[79:64];
    data  = op[127:96];
    value = op[159:128];
    aux   = op[191:160];
    if (code != OP_ACQ_RESET)
      wait_cycle(start);
    if (trace)
      $display("[%0t] cycle %0d: operation %0d at %h", $time, acq_cycle, code, addr);
    if (latest != 0 && acq_cycle > latest)
      fail($sformatf("script late: operation %0d started at cycle %0d, latest %0d", code, acq_cycle, latest));

    case (code)
      OP_WRITE: begin
        if (addr == ADDR_CMD && aux != 0 && !(flags & WRITE_DEADLINE) && acq_cycle > int'(aux))
          fail($sformatf("script late: CMD %h requested at cycle %0d, latest %0d", data, acq_cycle, aux));
        access(1'b1, addr, data, result, req_cycle, ack_cycle);
        if ((flags & WRITE_DEADLINE) && ack_seen_cycle > int'(aux))
          fail($sformatf("write of %h to %h acknowledged at cycle %0d, after its deadline %0d", data, addr,
                         ack_seen_cycle, aux));
        if (addr == ADDR_LOG_CLEAR) begin
          clear_req_cycle = req_cycle;
          clear_ack_cycle = ack_cycle;
        end
      end
      OP_READ:
        if (flags & READ_NO_PORT_B)
          quiet_read(addr, value, aux);
        else
          read_check(addr, value, aux, "read");
      OP_TIMEBASE: begin
        access(1'b0, ADDR_TIMEBASE_LO, 32'd0, result, req_cycle, ack_cycle);
        if (int'(result) < req_cycle - 4 || int'(result) > ack_cycle + 4)
          fail($sformatf("TIMEBASE_LO reads %0d, requested at cycle %0d and acknowledged at %0d",
                         result, req_cycle, ack_cycle));
        read_check(ADDR_TIMEBASE_HI, 32'd0, 32'hFFFFFFFF, "TIMEBASE_HI");
      end
      OP_LOG_DUMP:
        log_dump(int'(data), int'(value), (aux == 0) ? 1 : int'(aux));
      OP_LOG_RUN:
        log_run();
      OP_LOG_LIVE:
        log_live(int'(data), (aux == 0) ? 1 : int'(aux));
      OP_WAIT, OP_END: ;
      OP_REG_RESET:
        reg_reset_access(flags[0] == 0, addr, data, value, int'(aux[7:0]), int'(aux[15:8]),
                         (flags[7:1] == 0) ? 4 : int'(flags[7:1]), aux[31:16]);
      OP_ACQ_RESET: begin
        wait_cycle((flags & ACQ_RESET_SHORT) ? start - 4 : start);
        acq_reset(flags, addr, data, value, int'(aux[15:0]), int'(aux[31:16]), start);
      end
      OP_MARGIN:
        margin_command(data, int'(aux));
      OP_FAULT:
        fault_op(int'(addr), int'(data), int'(value), int'(aux));
      OP_MBIST_START:
        mbist_start(data, int'(aux));
      OP_MBIST_END:
        mbist_end(value, int'(data), int'(aux), (flags & END_COMPLETE) != 0);
      OP_EVENT:
        event_wait(int'(addr), int'(data), int'(value));
      OP_REG_PULSE:
        reg_pulse(int'(data), value, int'(aux));
      OP_MBIST_SEEN:
        mbist_seen(data);
      default:
        fail($sformatf("unknown script operation %0d", code));
    endcase
  endtask

  task automatic run_script();
    int ops;

    ops = int'(params[P_OPS]);
    for (int i = 0; i < ops && errors == 0; i++)
      run_op(script[i]);

    // drain the last segment
    while (acq_cycle < sample_count)
      @(negedge clk_acq);
    repeat (4) @(negedge clk_acq);
    if (trigger_index != trigger_count)
      fail($sformatf("%0d triggers seen, %0d expected", trigger_index, trigger_count));

    if (params[P_SCAN_TESTS] != 0 && errors == 0) begin
      scan_memory_test(1'b0, 1'b0);
      scan_memory_test(1'b1, 1'b0);
    end
  endtask

  // ==========================================================================
  // Scan mode
  // ==========================================================================

  // Capture mode with the script over and no access in flight. Every clock
  // gate's enable then stays low, apart from the two gates of each feeder,
  // which open on alternate edges. Outputs are not judged meanwhile. Only a
  // run with tb/trg_gate_check.sv bound in judges the clock gates.
  task automatic scan_window(input bit gates_bound);
    string verdict;

    finishing = 1'b1;
    @(negedge clk_reg);
    #1;
    trg_sram_pkg::suspended = 1'b1;
    scan_en   = 1'b0;
    scan_mode = 1'b1;
    repeat (SCAN_REG_EDGES) @(negedge clk_reg);
    #1;
    scan_mode = 1'b0;

    if (!gates_bound)
      return;

    // every gate counts the edges after the first full low phase of its clock
    gate_tally.fewest = 32'h7FFF_FFFF;
    -> gate_tally.close;
    #0.1;
    verdict = gate_verdict(gate_tally.gates, gate_tally.misses, gate_tally.fewest, SCAN_REG_EDGES - 1);
    if (verdict != "")
      fail(verdict);
    else
      $display("%0s: %0d clock gates passed every edge of clk_acq and clk_reg in scan mode, at least %0d each",
               test, gate_tally.gates, gate_tally.fewest);
  endtask

  task automatic forget_triggers();
    for (int i = 0; i < MAX_TRIGGERS; i++) begin
      seen_ok[i] = 1'b0;
      logged[i] = 1'b0;
      seen_record[i] = 64'd0;
      seen_edge[i] = 0;
    end
  endtask

  // Scan mode leaves no defined state, so both domains are reset before the
  // case runs again from its first segment. The latency of the first run
  // stands.
  task automatic restart();
    rst_acq_n       = 1'b0;
    rst_reg_n       = 1'b0;
    trg_sram_pkg::suspended = 1'b0;
    segment_active  = 1'b0;
    segment         = 0;
    acq_edges       = 0;
    ack_before      = 1'b0;
    clear_req_cycle = 0;
    clear_ack_cycle = 0;
    forget_triggers();

    // monitors back on with both domains in reset
    repeat (2) @(negedge clk_reg);
    finishing = 1'b0;
    repeat (4) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_acq);
    rst_acq_n = 1'b1;
    segment_open();
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic report_figures();
    logic [127:0] entry;
    int           first;
    int           last;
    int           span;
    int           fewest;
    int           count;
    int           deepest;

    first = int'(params[P_WINDOW_FIRST]);
    last  = int'(params[P_WINDOW_LAST]);
    span  = last - first + 1;
    for (int i = 0; i < int'(params[P_SEGMENT + 3]); i++) begin
      entry = expected[i];
      if (entry[74] && seen_ok[i] && logged[i])
        for (int c = int'(entry[95:80]); c <= int'(entry[111:96]); c++)
          if (c >= first && c <= last)
            covered[entry[73:72]][c - first] = 1'b1;
    end
    fewest = span;
    for (int k = 0; k < 4; k++) begin
      count = 0;
      for (int c = 0; c < span; c++)
        count += covered[k][c];
      if (count < fewest)
        fewest = count;
    end
    if (fewest == span)
      $display("FIGURE channel_samples_per_cycle 16");
    else
      $display("FIGURE channel_samples_per_cycle %0.3f", 16.0 * fewest / span);

    deepest = 0;
    for (int i = 0; i < int'(params[P_SEGMENT + 3]); i++) begin
      entry = expected[i];
      if (seen_ok[i] && entry[71:64] != 0 && entry[56:52] != 0 && int'(entry[71:64]) > deepest)
        deepest = int'(entry[71:64]);
    end
    $display("FIGURE interpolated_per_threshold_cycle %0d", deepest);
    $display("FIGURE trigger_latency_cycles %0d", latency);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    rst_acq_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 16'd0;
    reg_wdata = 32'd0;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 4'd0;
    smp_ch0_data = '0;
    smp_ch1_data = '0;
    smp_ch2_data = '0;
    smp_ch3_data = '0;
    smp_ch0_valid = 1'b0;
    smp_ch1_valid = 1'b0;
    smp_ch2_valid = 1'b0;
    smp_ch3_valid = 1'b0;
    acq_high = 0;
    acq_cycle = -3;
    acq_edges = 0;
    acq_reset_edges = 0;
    acq_check_on = 1'b0;
    reg_check_on = 1'b0;
    reg_reset_edges = 0;
    req_at_edge = 1'b0;
    addr_at_edge = 16'd0;
    rst_reg_at_edge = 1'b0;
    rst_acq_at_edge = 1'b0;
    ack_before = 1'b0;
    reg_accesses = 0;
    ack_seen_cycle = 0;
    segment = 0;
    segment_active = 1'b0;
    sample_offset = 0;
    sample_count = 0;
    trigger_offset = 0;
    trigger_count = 0;
    trigger_index = 0;
    latency = 0;
    clear_req_cycle = 0;
    clear_ack_cycle = 0;
    errors = 0;
    finishing = 1'b0;
    tests = 0;
    mbist_first = 0;
    fails_seen = '0;
    resume_delay[0] = 0;
    resume_delay[1] = 0;
    acq_ticks = 0;
    acq_edge_time = 0.0;
    closes_seen = 0;
    close_ticks[0] = -1;
    close_ticks[1] = -1;
    pass_barred = 1'b0;
    opens_barred[0] = 0;
    opens_barred[1] = 0;
    reset_tick = 0;
    reset_ahead = 0;
    forget_triggers();
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < MAX_WINDOW; c++)
        covered[k][c] = 1'b0;

    // both resets, released on falling edges
    repeat (6) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_acq);
    rst_acq_n = 1'b1;
    segment_open();
    run_script();

    for (int index = 1; index < cases.size() && errors == 0; index++) begin
      $display("%0s: case %0s done, %0d segments, %0d triggers in the last", test, cases[index - 1], segment + 1,
               trigger_count);
      finishing = 1'b1;
      load_case(cases[index]);
      restart();
      run_script();
    end

    if (test == SCAN_TEST && errors == 0) begin
      $display("%0s: %0d triggers before scan mode, latency %0d", test, trigger_index, latency);
      scan_window(1'b1);
      restart();
      scan_memory_test(1'b0, 1'b1);
      scan_memory_test(1'b1, 1'b1);
      run_script();
    end

    models_verdict();
    finishing = 1'b1;
    if (params[P_FIGURES] != 0)
      report_figures();
    $display("%0s: %0d segments, %0d triggers in the last, %0d register accesses, latency %0d",
             test, segment + 1, trigger_count, reg_accesses, latency);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
