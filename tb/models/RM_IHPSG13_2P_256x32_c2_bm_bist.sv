// ============================================================================
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv : 256x32 two-port SRAM model with faults
// ============================================================================

`timescale 1ns/1ps

// Each port works on its own functional clock with either pin set, which is
// equal here because the design drives each BIST clock from the same clock.
// Port A is in the clk_acq domain, port B in clk_reg, where the clk_acq reset
// clears the pass as well.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  A_CLK,
  A_MEN,
  A_WEN,
  A_REN,
  A_ADDR,
  A_DIN,
  A_DLY,
  A_DOUT,
  A_BM,
  A_BIST_CLK,
  A_BIST_EN,
  A_BIST_MEN,
  A_BIST_WEN,
  A_BIST_REN,
  A_BIST_ADDR,
  A_BIST_DIN,
  A_BIST_BM,
  B_CLK,
  B_MEN,
  B_WEN,
  B_REN,
  B_ADDR,
  B_DIN,
  B_DLY,
  B_DOUT,
  B_BM,
  B_BIST_CLK,
  B_BIST_EN,
  B_BIST_MEN,
  B_BIST_WEN,
  B_BIST_REN,
  B_BIST_ADDR,
  B_BIST_DIN,
  B_BIST_BM
);

  input               A_CLK;
  input               A_MEN;
  input               A_WEN;
  input               A_REN;
  input        [7:0]  A_ADDR;
  input        [31:0] A_DIN;
  input               A_DLY;
  output logic [31:0] A_DOUT;
  input        [31:0] A_BM;
  input               A_BIST_CLK;
  input               A_BIST_EN;
  input               A_BIST_MEN;
  input               A_BIST_WEN;
  input               A_BIST_REN;
  input        [7:0]  A_BIST_ADDR;
  input        [31:0] A_BIST_DIN;
  input        [31:0] A_BIST_BM;
  input               B_CLK;
  input               B_MEN;
  input               B_WEN;
  input               B_REN;
  input        [7:0]  B_ADDR;
  input        [31:0] B_DIN;
  input               B_DLY;
  output logic [31:0] B_DOUT;
  input        [31:0] B_BM;
  input               B_BIST_CLK;
  input               B_BIST_EN;
  input               B_BIST_MEN;
  input               B_BIST_WEN;
  input               B_BIST_REN;
  input        [7:0]  B_BIST_ADDR;
  input        [31:0] B_BIST_DIN;
  input        [31:0] B_BIST_BM;

  localparam int WORDS = 256;
  localparam int BITS  = 32;

  logic [BITS-1:0] memory [WORDS];

  // ==========================================================================
  // Faults of this macro
  // ==========================================================================

  localparam int MAX_OWN = 8;

  string path;
  int    index = -1;
  int    port;
  int    generation;
  int    faults;
  int    own_kind    [MAX_OWN];
  int    own_address [MAX_OWN];
  int    own_other   [MAX_OWN];

  initial begin
    path       = trg_sram_pkg::plain_path($sformatf("%m"));
    index      = trg_sram_pkg::macro_index(path);
    port       = index - trg_sram_pkg::LOG_LOW;
    generation = -1;
    faults     = 0;
  end

  // A cell fault sets its cell once when it is injected, so that it acts on
  // the first access.
  task automatic load_faults();
    generation = trg_sram_pkg::fault_generation;
    faults = 0;
    for (int i = 0; i < trg_sram_pkg::fault_count; i++) begin
      if (faults < MAX_OWN && trg_sram_pkg::path_holds(path, trg_sram_pkg::fault_macro[i])) begin
        own_kind[faults]    = trg_sram_pkg::fault_kind[i];
        own_address[faults] = trg_sram_pkg::fault_address[i] % WORDS;
        own_other[faults]   = trg_sram_pkg::fault_other[i];
        case (own_kind[faults])
          trg_sram_pkg::FAULT_STUCK_0, trg_sram_pkg::FAULT_NO_RISE:
            memory[own_address[faults]][own_other[faults] % BITS] = 1'b0;
          trg_sram_pkg::FAULT_STUCK_1, trg_sram_pkg::FAULT_NO_FALL:
            memory[own_address[faults]][own_other[faults] % BITS] = 1'b1;
          default: ;
        endcase
        faults++;
      end
    end
  endtask

  function automatic int decoded(input int address, input int kind);
    for (int i = 0; i < faults; i++)
      if (own_kind[i] == kind && own_address[i] == address)
        return own_other[i] % WORDS;
    return address;
  endfunction

  // A coupling fault forces bit j + 1 to 1 when a write raises bit j.
  task automatic write_word(input int address, input logic [BITS-1:0] data, input logic [BITS-1:0] mask);
    logic [BITS-1:0] old;
    logic [BITS-1:0] value;
    int              column;

    old = memory[address];
    value = (old & ~mask) | (data & mask);
    for (int i = 0; i < faults; i++) begin
      if (own_address[i] == address) begin
        column = own_other[i] % BITS;
        case (own_kind[i])
          trg_sram_pkg::FAULT_STUCK_0: value[column] = 1'b0;
          trg_sram_pkg::FAULT_STUCK_1: value[column] = 1'b1;
          trg_sram_pkg::FAULT_NO_RISE: if (old[column] === 1'b0) value[column] = 1'b0;
          trg_sram_pkg::FAULT_NO_FALL: if (old[column] === 1'b1) value[column] = 1'b1;
          trg_sram_pkg::FAULT_COUPLING:
            if (column + 1 < BITS && old[column] === 1'b0 && data[column] === 1'b1 && mask[column] === 1'b1)
              value[column + 1] = 1'b1;
          default: ;
        endcase
      end
    end
    memory[address] = value;
  endtask

  // ==========================================================================
  // Port A
  // ==========================================================================

  logic a_enable_before;
  bit   a_operation_before;
  bit   a_read_before;
  int   a_resets_seen;

  initial begin
    a_enable_before    = 1'bx;
    a_operation_before = 1'b0;
    a_read_before      = 1'b0;
    a_resets_seen      = 0;
  end

  always @(posedge A_CLK) begin
    logic            enable;
    logic            select;
    logic            write;
    logic            read;
    int              address;
    logic [BITS-1:0] data;
    logic [BITS-1:0] mask;
    bit              operation;
    bit              exempt;

    if (generation != trg_sram_pkg::fault_generation)
      load_faults();

    enable  = A_BIST_EN;
    select  = (enable === 1'b1) ? A_BIST_MEN : A_MEN;
    write   = (enable === 1'b1) ? A_BIST_WEN : A_WEN;
    read    = (enable === 1'b1) ? A_BIST_REN : A_REN;
    data    = (enable === 1'b1) ? A_BIST_DIN : A_DIN;
    mask    = (enable === 1'b1) ? A_BIST_BM : A_BM;
    address = decoded((enable === 1'b1) ? int'(A_BIST_ADDR) : int'(A_ADDR), trg_sram_pkg::FAULT_ALIAS_A);

    if (select === 1'b1) begin
      if (read === 1'b1)
        A_DOUT <= memory[address];
      if (write === 1'b1)
        write_word(address, data, mask);
    end

    // quiet cycles around a change of A_BIST_EN
    operation = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    exempt = trg_sram_pkg::suspended || trg_sram_pkg::acq_reset || trg_sram_pkg::acq_resets != a_resets_seen;
    a_resets_seen = trg_sram_pkg::acq_resets;
    if (!$isunknown(a_enable_before) && !$isunknown(enable) && enable !== a_enable_before && !exempt &&
        (operation || a_operation_before)) begin
      $error("%0s: operation at the edge %0s a change of A_BIST_EN to %b", path, operation ? "after" : "before",
             enable);
      trg_sram_pkg::quiet_errors++;
    end

    // The read data is captured two edges later, so reads must not follow
    // each other.
    if (select === 1'b1 && read === 1'b1 && a_read_before) begin
      $error("%0s: port A reads at two edges in a row", path);
      trg_sram_pkg::pin_errors++;
    end
    a_read_before = (select === 1'b1 && read === 1'b1);

    // activity seen by the testbench
    if (index >= 0) begin
      if (enable === 1'b1 && a_enable_before !== 1'b1 && trg_sram_pkg::a_on_time[index] < 0.0)
        trg_sram_pkg::a_on_time[index] = $realtime;
      if (enable === 1'b0 && a_enable_before === 1'b1 && trg_sram_pkg::a_off_time[index] < 0.0)
        trg_sram_pkg::a_off_time[index] = $realtime;
      if (enable === 1'b1 && select === 1'b1) begin
        if (trg_sram_pkg::a_first_time[index] < 0.0)
          trg_sram_pkg::a_first_time[index] = $realtime;
        trg_sram_pkg::a_last_time[index] = $realtime;
        if (read === 1'b1)
          trg_sram_pkg::a_reads[index]++;
        if (write === 1'b1) begin
          trg_sram_pkg::a_writes[index]++;
          if (trg_sram_pkg::a_writes[index] == trg_sram_pkg::LOG_MARCH_WRITES + 1)
            trg_sram_pkg::a_mark_time[index][0] = $realtime;
          if (trg_sram_pkg::a_writes[index] == trg_sram_pkg::LOG_MARCH_WRITES + trg_sram_pkg::LOG_ADDRESS_WRITES)
            trg_sram_pkg::a_mark_time[index][1] = $realtime;
          if (trg_sram_pkg::a_writes[index] == trg_sram_pkg::LOG_MARCH_WRITES + trg_sram_pkg::LOG_ADDRESS_WRITES + 1)
            trg_sram_pkg::a_mark_time[index][2] = $realtime;
        end
      end
      trg_sram_pkg::a_enabled[index] = (enable === 1'b1);
    end

    a_enable_before    = enable;
    a_operation_before = operation;
  end

  // ==========================================================================
  // Port B
  // ==========================================================================

  logic b_enable_before;
  bit   b_operation_before;
  int   b_acq_resets_seen;
  int   b_reg_resets_seen;

  initial begin
    b_enable_before    = 1'bx;
    b_operation_before = 1'b0;
    b_acq_resets_seen  = 0;
    b_reg_resets_seen  = 0;
  end

  always @(posedge B_CLK) begin
    logic            enable;
    logic            select;
    logic            write;
    logic            read;
    int              address;
    logic [BITS-1:0] data;
    logic [BITS-1:0] mask;
    bit              operation;
    bit              exempt;

    if (generation != trg_sram_pkg::fault_generation)
      load_faults();

    enable  = B_BIST_EN;
    select  = (enable === 1'b1) ? B_BIST_MEN : B_MEN;
    write   = (enable === 1'b1) ? B_BIST_WEN : B_WEN;
    read    = (enable === 1'b1) ? B_BIST_REN : B_REN;
    data    = (enable === 1'b1) ? B_BIST_DIN : B_DIN;
    mask    = (enable === 1'b1) ? B_BIST_BM : B_BM;
    address = decoded((enable === 1'b1) ? int'(B_BIST_ADDR) : int'(B_ADDR), trg_sram_pkg::FAULT_ALIAS_B);

    if (select === 1'b1) begin
      if (read === 1'b1)
        B_DOUT <= memory[address];
      if (write === 1'b1)
        write_word(address, data, mask);
    end

    // quiet cycles around a change of B_BIST_EN
    operation = (B_MEN === 1'b1) || (B_BIST_MEN === 1'b1);
    exempt = trg_sram_pkg::suspended || trg_sram_pkg::acq_reset || trg_sram_pkg::reg_reset ||
             trg_sram_pkg::acq_resets != b_acq_resets_seen || trg_sram_pkg::reg_resets != b_reg_resets_seen;
    b_acq_resets_seen = trg_sram_pkg::acq_resets;
    b_reg_resets_seen = trg_sram_pkg::reg_resets;
    if (!$isunknown(b_enable_before) && !$isunknown(enable) && enable !== b_enable_before && !exempt &&
        (operation || b_operation_before)) begin
      $error("%0s: operation at the edge %0s a change of B_BIST_EN to %b", path, operation ? "after" : "before",
             enable);
      trg_sram_pkg::quiet_errors++;
    end

    // activity seen by the testbench
    if (port >= 0 && port < 2) begin
      if (enable === 1'b1 && b_enable_before !== 1'b1)
        trg_sram_pkg::b_opens[port]++;
      if (enable !== 1'b1 && b_enable_before === 1'b1)
        trg_sram_pkg::b_closes[port]++;
      if (select === 1'b1 && read === 1'b1 && enable === 1'b1)
        trg_sram_pkg::b_reads[port]++;
      if (select === 1'b1 && enable !== 1'b1)
        trg_sram_pkg::b_functional[port]++;
      trg_sram_pkg::b_enabled[port] = (enable === 1'b1);
    end

    b_enable_before    = enable;
    b_operation_before = operation;
  end

  // ==========================================================================
  // BIST clocks and scan mode
  // ==========================================================================

  int   a_bist_edges;
  int   b_bist_edges;
  logic a_enable_sampled;
  logic b_enable_sampled;

  initial begin
    a_bist_edges = 0;
    b_bist_edges = 0;
  end

  always @(posedge A_BIST_CLK)
    a_bist_edges++;

  always @(posedge B_BIST_CLK)
    b_bist_edges++;

  always @(posedge A_CLK)
    a_enable_sampled = A_BIST_EN;

  always @(posedge B_CLK)
    b_enable_sampled = B_BIST_EN;

  always @(negedge A_CLK) begin
    if (a_enable_sampled === 1'b1 && a_bist_edges != 1 && !trg_sram_pkg::scan_mode &&
        trg_sram_pkg::acq_reset_acted()) begin
      $error("%0s: A_BIST_CLK rose %0d times in a cycle of A_CLK with A_BIST_EN 1", path, a_bist_edges);
      trg_sram_pkg::pin_errors++;
    end
    a_bist_edges = 0;
  end

  always @(negedge B_CLK) begin
    if (b_enable_sampled === 1'b1 && b_bist_edges != 1 && !trg_sram_pkg::scan_mode &&
        trg_sram_pkg::acq_reset_acted() && trg_sram_pkg::reg_reset_acted()) begin
      $error("%0s: B_BIST_CLK rose %0d times in a cycle of B_CLK with B_BIST_EN 1", path, b_bist_edges);
      trg_sram_pkg::pin_errors++;
    end
    b_bist_edges = 0;
  end

  always @(A_CLK) begin
    if (trg_sram_pkg::scan_mode && A_BIST_EN !== 1'b0) begin
      $error("%0s: A_BIST_EN is %b while scan_mode is 1", path, A_BIST_EN);
      trg_sram_pkg::scan_errors++;
    end
  end

  always @(B_CLK) begin
    if (trg_sram_pkg::scan_mode && B_BIST_EN !== 1'b0) begin
      $error("%0s: B_BIST_EN is %b while scan_mode is 1", path, B_BIST_EN);
      trg_sram_pkg::scan_errors++;
    end
  end

endmodule
