// ============================================================================
// trg_tile_qualify.sv : runt and pulse width qualification
// ============================================================================

module trg_tile_qualify (
  input  logic                  clk_acq,
  input  logic                  rst_acq_n,
  input  logic                  scan_mode,
  input  logic                  load,
  input  logic [3:0]            qualify,
  input  logic [31:0]           runt_min,
  input  logic [31:0]           runt_max,
  input  logic [31:0]           width_min,
  input  logic [31:0]           width_max,
  input  logic [1:0][15:0][4:0] fraction,
  input  logic [1:0][15:0]      crossing,
  input  logic [15:0]           rising,
  input  logic [15:0]           state,
  input  logic                  state_prev,
  input  logic [15:0]           runt_end,
  input  logic [15:0]           width_end,
  output logic [15:0][4:0]      xing_frac_q,
  output logic                  qual_valid_q,
  output logic [3:0]            qual_lane_q,
  output logic [4:0]            qual_frac_q,
  output logic [1:0]            qual_kind_q
);

  // --------------------------------------------------------------------------
  // Applied limits
  // --------------------------------------------------------------------------

  logic [3:0]  qualify_q;
  logic [31:0] runt_min_q;
  logic [31:0] runt_max_q;
  logic [31:0] width_min_q;
  logic [31:0] width_max_q;
  logic        clk_limits;

  trg_clock_gate u_gate_limits (
    .clk         (clk_acq),
    .enable      (load),
    .test_enable (scan_mode),
    .gated_clk   (clk_limits)
  );

  always_ff @(posedge clk_limits or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      qualify_q   <= '0;
      runt_min_q  <= '0;
      runt_max_q  <= '0;
      width_min_q <= '0;
      width_max_q <= '0;
    end else begin
      qualify_q   <= qualify;
      runt_min_q  <= runt_min;
      runt_max_q  <= runt_max;
      width_min_q <= width_min;
      width_max_q <= width_max;
    end
  end

  // --------------------------------------------------------------------------
  // Limit checks
  // --------------------------------------------------------------------------

  // A duration inside one cycle is below 512. Both bounds are taken from the
  // end position, so that only a compare follows the start scan.
  function automatic logic within_cycle(
    input logic [8:0]  start,
    input logic [8:0]  stop,
    input logic [31:0] minimum,
    input logic [31:0] maximum
  );
    logic signed [10:0] low;
    logic signed [10:0] high;
    logic               above_min;
    logic               below_max;
    low       = signed'({2'b00, stop}) - signed'({2'b00, minimum[8:0]});
    high      = signed'({2'b00, stop}) - signed'({2'b00, maximum[8:0]});
    above_min = (minimum[31:9] == '0) & (signed'({2'b00, start}) <= low);
    below_max = (maximum[31:9] != '0) | (signed'({2'b00, start}) >= high);
    return above_min & below_max;
  endfunction

  // A duration from an earlier cycle is elapsed + stop, where bit 32 of
  // elapsed marks 2^32 or more and never qualifies.
  function automatic logic within_carried(
    input logic [8:0]  stop,
    input logic [32:0] elapsed,
    input logic [31:0] minimum,
    input logic [31:0] maximum
  );
    logic signed [33:0] low;
    logic signed [33:0] high;
    logic signed [33:0] point;
    low   = signed'({2'b00, minimum}) - signed'({2'b00, elapsed[31:0]});
    high  = signed'({2'b00, maximum}) - signed'({2'b00, elapsed[31:0]});
    point = signed'({25'd0, stop});
    return ~elapsed[32] & (point >= low) & (point <= high);
  endfunction

  function automatic logic [32:0] elapsed_next(
    input logic        crossed,
    input logic [8:0]  last,
    input logic [32:0] elapsed
  );
    if (crossed) begin
      return 33'd512 - 33'(last);
    end else if (elapsed[32]) begin
      return elapsed;
    end else begin
      return elapsed + 33'd512;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Positions
  // --------------------------------------------------------------------------

  // A position is 32 * lane + fraction. The end fraction belongs to the
  // crossing that ends a runt or changes S in the lane.
  logic [15:0][4:0] end_frac;
  logic [15:0]      change;
  logic [15:0][8:0] lower_position;
  logic [15:0][8:0] upper_position;
  logic [15:0][8:0] end_position;

  assign change = state ^ {state[14:0], state_prev};

  for (genvar l = 0; l < 16; l++) begin : g_position
    assign end_frac[l]       = rising[l] ? fraction[1][l] : fraction[0][l];
    assign lower_position[l] = {4'(l), fraction[0][l]};
    assign upper_position[l] = {4'(l), fraction[1][l]};
    assign end_position[l]   = {4'(l), end_frac[l]};
  end

  // --------------------------------------------------------------------------
  // Start scans
  // --------------------------------------------------------------------------

  logic [15:0][8:0] lower_gen;
  logic [15:0][8:0] upper_gen;
  logic [15:0][8:0] change_gen;
  logic [15:0]      lower_prop;
  logic [15:0]      upper_prop;
  logic [15:0]      change_prop;
  logic [15:0][8:0] lower_masked;
  logic [15:0][8:0] upper_masked;
  logic [15:0][8:0] change_masked;

  for (genvar l = 0; l < 16; l++) begin : g_mask
    assign lower_masked[l]  = {9{crossing[0][l]}} & lower_position[l];
    assign upper_masked[l]  = {9{crossing[1][l]}} & upper_position[l];
    assign change_masked[l] = {9{change[l]}} & end_position[l];
  end

  trg_tile_scan #(.WIDTH(9)) u_lower_scan (
    .generate_in   (lower_masked),
    .propagate_in  (~crossing[0]),
    .generate_out  (lower_gen),
    .propagate_out (lower_prop)
  );

  trg_tile_scan #(.WIDTH(9)) u_upper_scan (
    .generate_in   (upper_masked),
    .propagate_in  (~crossing[1]),
    .generate_out  (upper_gen),
    .propagate_out (upper_prop)
  );

  trg_tile_scan #(.WIDTH(9)) u_change_scan (
    .generate_in   (change_masked),
    .propagate_in  (~change),
    .generate_out  (change_gen),
    .propagate_out (change_prop)
  );

  // last start before each lane
  logic [15:0][8:0] lower_from;
  logic [15:0][8:0] upper_from;
  logic [15:0][8:0] change_from;
  logic [15:0]      lower_seen;
  logic [15:0]      upper_seen;
  logic [15:0]      change_seen;

  assign lower_from  = {lower_gen[14:0], 9'd0};
  assign upper_from  = {upper_gen[14:0], 9'd0};
  assign change_from = {change_gen[14:0], 9'd0};
  assign lower_seen  = ~{lower_prop[14:0], 1'b1};
  assign upper_seen  = ~{upper_prop[14:0], 1'b1};
  assign change_seen = ~{change_prop[14:0], 1'b1};

  // first crossing and first change of the cycle
  logic [8:0] lower_first;
  logic [8:0] upper_first;
  logic [8:0] change_first;

  always_comb begin
    lower_first  = '0;
    upper_first  = '0;
    change_first = '0;
    for (int l = 0; l < 16; l++) begin
      lower_first  = lower_first | ({9{crossing[0][l] & ~lower_seen[l]}} & lower_position[l]);
      upper_first  = upper_first | ({9{crossing[1][l] & ~upper_seen[l]}} & upper_position[l]);
      change_first = change_first | ({9{change[l] & ~change_seen[l]}} & end_position[l]);
    end
  end

  // --------------------------------------------------------------------------
  // Elapsed time since the last crossing of earlier cycles
  // --------------------------------------------------------------------------

  // Each count runs to the start of the cycle in the stage and is valid only
  // where the compare stage found a start, so it needs no clear.
  logic [32:0] lower_elapsed_q;
  logic [32:0] upper_elapsed_q;
  logic [32:0] change_elapsed_q;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      lower_elapsed_q  <= '0;
      upper_elapsed_q  <= '0;
      change_elapsed_q <= '0;
    end else begin
      lower_elapsed_q  <= elapsed_next(~lower_prop[15], lower_gen[15], lower_elapsed_q);
      upper_elapsed_q  <= elapsed_next(~upper_prop[15], upper_gen[15], upper_elapsed_q);
      change_elapsed_q <= elapsed_next(~change_prop[15], change_gen[15], change_elapsed_q);
    end
  end

  logic lower_carried;
  logic upper_carried;
  logic change_carried;

  assign lower_carried  = within_carried(lower_first, lower_elapsed_q, runt_min_q, runt_max_q);
  assign upper_carried  = within_carried(upper_first, upper_elapsed_q, runt_min_q, runt_max_q);
  assign change_carried = within_carried(change_first, change_elapsed_q, width_min_q, width_max_q);

  // --------------------------------------------------------------------------
  // Qualified ends
  // --------------------------------------------------------------------------

  // A rising lane can only end a negative runt or a negative pulse, a falling
  // lane only the positive ones.
  logic [15:0] runt_hit;
  logic [15:0] width_hit;

  for (genvar l = 0; l < 16; l++) begin : g_hit
    logic [8:0] runt_from;
    logic       runt_seen;
    logic       runt_carried;
    logic       runt_enable;
    logic       width_enable;
    logic       runt_within;
    logic       width_within;

    assign runt_from    = rising[l] ? upper_from[l] : lower_from[l];
    assign runt_seen    = rising[l] ? upper_seen[l] : lower_seen[l];
    assign runt_carried = rising[l] ? upper_carried : lower_carried;
    assign runt_enable  = rising[l] ? qualify_q[1] : qualify_q[0];
    assign width_enable = rising[l] ? qualify_q[3] : qualify_q[2];

    assign runt_within  = runt_seen ? within_cycle(runt_from, end_position[l], runt_min_q, runt_max_q) : runt_carried;
    assign width_within = change_seen[l] ? within_cycle(change_from[l], end_position[l], width_min_q, width_max_q) : change_carried;

    assign runt_hit[l]  = runt_end[l] & runt_enable & runt_within;
    assign width_hit[l] = width_end[l] & width_enable & width_within;
  end

  logic [15:0]      runt_hit_q;
  logic [15:0]      width_hit_q;
  logic [15:0]      rising_q;
  logic [15:0]      change_q;
  logic [15:0][4:0] end_frac_q;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      runt_hit_q  <= '0;
      width_hit_q <= '0;
      rising_q    <= '0;
      change_q    <= '0;
      end_frac_q  <= '0;
    end else begin
      runt_hit_q  <= runt_hit;
      width_hit_q <= width_hit;
      rising_q    <= rising;
      change_q    <= change;
      end_frac_q  <= end_frac;
    end
  end

  // --------------------------------------------------------------------------
  // Earliest event
  // --------------------------------------------------------------------------

  // Events of one lane share the crossing and so the timestamp. Runts come
  // before widths, and the direction picks positive or negative.
  logic [15:0]      hit;
  logic [15:0]      hit_below;
  logic [15:0]      earliest;
  logic [3:0]       event_lane;
  logic [4:0]       event_frac;
  logic [1:0]       event_kind;
  logic [15:0][4:0] change_frac;

  assign hit = runt_hit_q | width_hit_q;

  assign hit_below[0] = 1'b0;

  for (genvar l = 1; l < 16; l++) begin : g_hit_below
    assign hit_below[l] = |hit[l-1:0];
  end

  assign earliest = hit & ~hit_below;

  always_comb begin
    event_lane = '0;
    event_frac = '0;
    event_kind = '0;
    for (int l = 0; l < 16; l++) begin
      event_lane = event_lane | ({4{earliest[l]}} & 4'(l));
      event_frac = event_frac | ({5{earliest[l]}} & end_frac_q[l]);
      event_kind = event_kind | ({2{earliest[l]}} & {~runt_hit_q[l], rising_q[l]});
    end
  end

  for (genvar l = 0; l < 16; l++) begin : g_change_frac
    assign change_frac[l] = {5{change_q[l]}} & end_frac_q[l];
  end

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      xing_frac_q  <= '0;
      qual_valid_q <= 1'b0;
      qual_lane_q  <= '0;
      qual_frac_q  <= '0;
      qual_kind_q  <= '0;
    end else begin
      xing_frac_q  <= change_frac;
      qual_valid_q <= |hit;
      qual_lane_q  <= event_lane;
      qual_frac_q  <= event_frac;
      qual_kind_q  <= event_kind;
    end
  end

endmodule
