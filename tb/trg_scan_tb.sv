// ============================================================================
// trg_scan_tb.sv : scan shift test of a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module trg_scan_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

`ifdef SCAN_TOP
  localparam int CHAINS = 4;
  localparam int RESETS = 2;
`else
  localparam int CHAINS = 2;
  localparam int RESETS = 1;
`endif
  localparam int  MAX_LENGTH = 1 << 15;
  localparam real PERIOD     = 40.0;
  localparam int  WALK       = 34;

  // Reset ports in the order of the expectation files
  localparam string RESET_NAMES [2] = '{"rst_acq_n", "rst_reg_n"};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              clk       = 1'b0;
  logic              rst_acq_n = 1'b1;
  logic              rst_reg_n = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;
  logic              scan_mode = 1'b1;

  // Both clocks come from one 25 MHz source, as on a tester. No chain
  // crosses between them, so their phase does not matter.
`ifdef SCAN_TOP
  trg_top dut (
    .clk_acq       (clk),
    .rst_acq_n     (rst_acq_n),
    .clk_reg       (clk),
    .rst_reg_n     (rst_reg_n),
    .smp_ch0_data  ('0),
    .smp_ch1_data  ('0),
    .smp_ch2_data  ('0),
    .smp_ch3_data  ('0),
    .smp_ch0_valid (1'b0),
    .smp_ch1_valid (1'b0),
    .smp_ch2_valid (1'b0),
    .smp_ch3_valid (1'b0),
    .trig_valid    (),
    .trig_cycle    (),
    .trig_lane     (),
    .trig_frac     (),
    .trig_kind     (),
    .trig_channel  (),
    .trig_overrun  (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  trg_tile dut (
    .clk_acq             (clk),
    .rst_acq_n           (rst_acq_n),
    .smp_data            ('0),
    .smp_valid           (1'b0),
    .scan_en             (1'b1),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .bcast_in_timebase   ('0),
    .bcast_in_cmd        ('0),
    .bcast_in_hop        ('0),
    .bcast_in_cfg_valid  (1'b0),
    .bcast_in_cfg_addr   ('0),
    .bcast_in_cfg_data   ('0),
    .bcast_out_timebase  (),
    .bcast_out_cmd       (),
    .bcast_out_hop       (),
    .bcast_out_cfg_valid (),
    .bcast_out_cfg_addr  (),
    .bcast_out_cfg_data  (),
    .xing_valid          (),
    .xing_cycle          (),
    .xing_state_prev     (),
    .xing_state          (),
    .xing_frac           (),
    .xing_overrun        (),
    .xing_restart        (),
    .xing_cmd            (),
    .qual_valid          (),
    .qual_lane           (),
    .qual_frac           (),
    .qual_kind           ()
  );
`endif

  // ==========================================================================
  // Chains
  // ==========================================================================

  int   length   [CHAINS];
  bit   inverted [CHAINS];
  logic expected [RESETS][CHAINS][MAX_LENGTH];
  int   checked  [CHAINS];
  int   failed   [CHAINS];
  int   longest;

  task automatic read_chains();
    string folder;
    logic  bits [MAX_LENGTH];
    int    value;
    if (!$value$plusargs("expect=%s", folder))
      $fatal(1, "scan: no +expect folder");
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: no length of chain %0d", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "scan: chain %0d length %0d out of range", chain, length[chain]);
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];
      for (int reset = 0; reset < RESETS; reset++) begin
        foreach (bits[index])
          bits[index] = 1'bx;
        $readmemb($sformatf("%s/chain%0d.%s.mem", folder, chain, RESET_NAMES[reset]), bits);
        foreach (bits[index])
          expected[reset][chain][index] = bits[index];
      end
    end
  endtask

  // Per chain of length L: alternating bits for L + 8 cycles, a walking one
  // and a walking zero, alternating bits until both have left the chain, and
  // ones from 2L + 50 on, so that the chain ends full of ones.
  function automatic bit pattern(int chain, int cycle);
    int walk_start = length[chain] + 8;
    int walk       = cycle - walk_start;
    if (cycle < walk_start)
      return cycle[0];
    if (walk < WALK) begin
      if (walk < 8)  return 1'b0;
      if (walk == 8) return 1'b1;
      if (walk < 17) return 1'b0;
      if (walk < 25) return 1'b1;
      if (walk == 25) return 1'b0;
      return 1'b1;
    end
    if (cycle < 2 * length[chain] + 50)
      return cycle[0];
    return 1'b1;
  endfunction

  // One shift clock: the outputs are read and the inputs set while the clock
  // is low, then the clock rises and falls.
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
    seen    = scan_out;
    scan_in = value;
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  endtask

  function automatic void compare(int chain, logic seen, logic want, string what, int cycle);
    checked[chain]++;
    if (seen !== want) begin
      failed[chain]++;
      if (failed[chain] <= 5)
        $display("scan: chain %0d %s cycle %0d: scan_out %b, expected %b",
                 chain, what, cycle, seen, want);
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Every bit must leave scan_out exactly L clocks after it entered scan_in.
  task automatic shift_test();
    logic [CHAINS-1:0] value;
    logic [CHAINS-1:0] seen;
    int cycles = 3 * longest + 50;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        value[chain] = pattern(chain, cycle);
      shift(value, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle >= length[chain])
          compare(chain, seen[chain],
                  pattern(chain, cycle - length[chain]) ^ inverted[chain], "shift", cycle);
    end
  endtask

  // In scan mode the reset ports reach the clears directly. With the chains
  // full of ones and the clocks stopped, a pulse on one port must clear the
  // flops of its own clears and leave every other flop as it was.
  task automatic reset_test(int reset);
    logic [CHAINS-1:0] seen;
    #(PERIOD);
    if (reset == 0) rst_acq_n = 1'b0;
    else            rst_reg_n = 1'b0;
    #(PERIOD);
    rst_acq_n = 1'b1;
    rst_reg_n = 1'b1;
    #(PERIOD);
    for (int cycle = 0; cycle < longest; cycle++) begin
      shift({CHAINS{1'b1}}, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle < length[chain] && expected[reset][chain][cycle] !== 1'bx)
          compare(chain, seen[chain], expected[reset][chain][cycle], RESET_NAMES[reset], cycle);
    end
    // The readout shifted ones in behind it, so the chains are full again.
  endtask

  initial begin
    int value;
    int total_failed;
    read_chains();

    // +scan_mode=0 runs the same test with the test mode off.
    if ($value$plusargs("scan_mode=%d", value))
      scan_mode = value[0];
    #(PERIOD);

    shift_test();
    for (int reset = 0; reset < RESETS; reset++)
      reset_test(reset);

    total_failed = 0;
    $display("chain  length  bits checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %12d  %10d", chain, length[chain], checked[chain], failed[chain]);
      total_failed += failed[chain];
    end
    if (total_failed) begin
      $display("scan: FAIL, %0d mismatches", total_failed);
      $error("scan shift test failed");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
