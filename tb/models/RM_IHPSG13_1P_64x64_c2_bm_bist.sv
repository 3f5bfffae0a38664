// ============================================================================
// RM_IHPSG13_1P_64x64_c2_bm_bist.sv : 64x64 SRAM model with faults
// ============================================================================

`timescale 1ns/1ps

// The port works on A_CLK with either pin set, which is equal here because
// the design drives A_BIST_CLK from the same clock. A check requires
// A_BIST_CLK to rise with A_CLK while the BIST pins are selected.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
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
  A_BIST_BM
);

  input               A_CLK;
  input               A_MEN;
  input               A_WEN;
  input               A_REN;
  input        [5:0]  A_ADDR;
  input        [63:0] A_DIN;
  input               A_DLY;
  output logic [63:0] A_DOUT;
  input        [63:0] A_BM;
  input               A_BIST_CLK;
  input               A_BIST_EN;
  input               A_BIST_MEN;
  input               A_BIST_WEN;
  input               A_BIST_REN;
  input        [5:0]  A_BIST_ADDR;
  input        [63:0] A_BIST_DIN;
  input        [63:0] A_BIST_BM;

  localparam int WORDS = 64;
  localparam int BITS  = 64;

  logic [BITS-1:0] memory [WORDS];

  // ==========================================================================
  // Faults of this macro
  // ==========================================================================

  localparam int MAX_OWN = 8;

  string path;
  int    index = -1;
  int    generation;
  int    faults;
  int    own_kind    [MAX_OWN];
  int    own_address [MAX_OWN];
  int    own_other   [MAX_OWN];

  initial begin
    path       = trg_sram_pkg::plain_path($sformatf("%m"));
    index      = trg_sram_pkg::macro_index(path);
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

  function automatic int decoded(input int address);
    for (int i = 0; i < faults; i++)
      if (own_kind[i] == trg_sram_pkg::FAULT_ALIAS_A && own_address[i] == address)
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

  logic enable_before;
  bit   operation_before;
  bit   read_before;
  int   resets_seen;

  initial begin
    enable_before    = 1'bx;
    operation_before = 1'b0;
    read_before      = 1'b0;
    resets_seen      = 0;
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
    address = decoded((enable === 1'b1) ? int'(A_BIST_ADDR) : int'(A_ADDR));

    if (select === 1'b1) begin
      if (read === 1'b1)
        A_DOUT <= memory[address];
      if (write === 1'b1)
        write_word(address, data, mask);
    end

    // quiet cycles around a change of A_BIST_EN
    operation = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    exempt = trg_sram_pkg::suspended || trg_sram_pkg::acq_reset || trg_sram_pkg::acq_resets != resets_seen;
    resets_seen = trg_sram_pkg::acq_resets;
    if (!$isunknown(enable_before) && !$isunknown(enable) && enable !== enable_before && !exempt &&
        (operation || operation_before)) begin
      $error("%0s: operation at the edge %0s a change of A_BIST_EN to %b", path, operation ? "after" : "before",
             enable);
      trg_sram_pkg::quiet_errors++;
    end

    // The read data is captured two edges later, so reads must not follow
    // each other.
    if (select === 1'b1 && read === 1'b1 && read_before) begin
      $error("%0s: reads at two edges in a row", path);
      trg_sram_pkg::pin_errors++;
    end
    read_before = (select === 1'b1 && read === 1'b1);

    // activity seen by the testbench
    if (index >= 0) begin
      if (enable === 1'b1 && enable_before !== 1'b1 && trg_sram_pkg::a_on_time[index] < 0.0)
        trg_sram_pkg::a_on_time[index] = $realtime;
      if (enable === 1'b0 && enable_before === 1'b1 && trg_sram_pkg::a_off_time[index] < 0.0)
        trg_sram_pkg::a_off_time[index] = $realtime;
      if (enable === 1'b1 && select === 1'b1) begin
        if (trg_sram_pkg::a_first_time[index] < 0.0)
          trg_sram_pkg::a_first_time[index] = $realtime;
        trg_sram_pkg::a_last_time[index] = $realtime;
        if (read === 1'b1)
          trg_sram_pkg::a_reads[index]++;
        if (write === 1'b1)
          trg_sram_pkg::a_writes[index]++;
      end
      trg_sram_pkg::a_enabled[index] = (enable === 1'b1);
    end

    enable_before    = enable;
    operation_before = operation;
  end

  // ==========================================================================
  // BIST clock and scan mode
  // ==========================================================================

  int   bist_edges;
  logic enable_sampled;

  initial bist_edges = 0;

  always @(posedge A_BIST_CLK)
    bist_edges++;

  always @(posedge A_CLK)
    enable_sampled = A_BIST_EN;

  always @(negedge A_CLK) begin
    if (enable_sampled === 1'b1 && bist_edges != 1 && !trg_sram_pkg::scan_mode &&
        trg_sram_pkg::acq_reset_acted()) begin
      $error("%0s: A_BIST_CLK rose %0d times in a cycle of A_CLK with A_BIST_EN 1", path, bist_edges);
      trg_sram_pkg::pin_errors++;
    end
    bist_edges = 0;
  end

  always @(A_CLK) begin
    if (trg_sram_pkg::scan_mode && A_BIST_EN !== 1'b0) begin
      $error("%0s: A_BIST_EN is %b while scan_mode is 1", path, A_BIST_EN);
      trg_sram_pkg::scan_errors++;
    end
  end

endmodule
