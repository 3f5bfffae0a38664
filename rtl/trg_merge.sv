// ============================================================================
// trg_merge.sv : channel merge, pattern duration and trigger select
// ============================================================================

module trg_merge (
  input  logic             clk_acq,
  input  logic             rst_acq_n,
  input  logic             scan_mode,
  input  logic [3:0]       xing_valid,
  input  logic [3:0][47:0] xing_cycle,
  input  logic [3:0]       xing_state_prev,
  input  logic [3:0][15:0] xing_state,
  input  logic [3:0][79:0] xing_frac,
  input  logic [3:0]       xing_overrun,
  input  logic [3:0]       xing_restart,
  input  logic [3:0][2:0]  xing_cmd,
  input  logic [3:0]       qual_valid,
  input  logic [3:0][3:0]  qual_lane,
  input  logic [3:0][4:0]  qual_frac,
  input  logic [3:0][1:0]  qual_kind,
  input  logic             cfg_valid,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_data,
  output logic             trig_valid,
  output logic [47:0]      trig_cycle,
  output logic [3:0]       trig_lane,
  output logic [4:0]       trig_frac,
  output logic [1:0]       trig_kind,
  output logic [1:0]       trig_channel,
  output logic             trig_overrun,
  output logic             armed
);

  localparam int BUNDLE_WIDTH   = 111;
  localparam int TIMEBASE_WIDTH = 51;

  // ==========================================================================
  // Transport
  // ==========================================================================

  // Tiles 1 to 3 repeat tile 0's cycle and marks, so only tile 0's travel.
  // Bit 0 of qual_kind (the polarity) does not reach the trigger and is
  // dropped here.

  logic [3:0][BUNDLE_WIDTH-1:0] tile_bundle;
  logic [3:0][BUNDLE_WIDTH-1:0] north_bundle;
  logic [3:0][BUNDLE_WIDTH-1:0] band_bundle;
  logic [TIMEBASE_WIDTH-1:0]    tile_timebase;
  logic [TIMEBASE_WIDTH-1:0]    north_timebase;
  logic [TIMEBASE_WIDTH-1:0]    band_timebase;

  logic [3:0]                   band_valid;
  logic [3:0][16:0]             band_history;
  logic [3:0][79:0]             band_frac;
  logic [3:0]                   band_overrun;
  logic [3:0]                   band_restart;
  logic [3:0]                   band_qual_valid;
  logic [3:0][8:0]              band_qual_offset;
  logic [3:0]                   band_qual_width;
  logic [47:0]                  band_cycle;
  logic [2:0]                   band_cmd;
  logic                         north_apply;

  for (genvar k = 0; k < 4; k++) begin : g_channel
    assign tile_bundle[k] = {xing_valid[k], xing_state[k], xing_state_prev[k], xing_frac[k],
                             xing_overrun[k], xing_restart[k], qual_valid[k], qual_lane[k],
                             qual_frac[k], qual_kind[k][1]};

    trg_merge_transport #(
      .WIDTH (BUNDLE_WIDTH)
    ) u_above_tile (
      .clk_acq   (clk_acq),
      .rst_acq_n (rst_acq_n),
      .d         (tile_bundle[k]),
      .q         (north_bundle[k])
    );

    trg_merge_transport #(
      .WIDTH (BUNDLE_WIDTH)
    ) u_at_merge (
      .clk_acq   (clk_acq),
      .rst_acq_n (rst_acq_n),
      .d         (north_bundle[k]),
      .q         (band_bundle[k])
    );

    assign {band_valid[k], band_history[k], band_frac[k], band_overrun[k], band_restart[k],
            band_qual_valid[k], band_qual_offset[k], band_qual_width[k]} = band_bundle[k];
  end

  assign tile_timebase = {xing_cycle[0], xing_cmd[0]};

  trg_merge_transport #(
    .WIDTH (TIMEBASE_WIDTH)
  ) u_timebase_above_tile (
    .clk_acq   (clk_acq),
    .rst_acq_n (rst_acq_n),
    .d         (tile_timebase),
    .q         (north_timebase)
  );

  trg_merge_transport #(
    .WIDTH (TIMEBASE_WIDTH)
  ) u_timebase_at_merge (
    .clk_acq   (clk_acq),
    .rst_acq_n (rst_acq_n),
    .d         (north_timebase),
    .q         (band_timebase)
  );

  assign north_apply = north_timebase[0];
  assign {band_cycle, band_cmd} = band_timebase;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [15:0] pattern_table;
  logic        pattern_enable;
  logic [31:0] pattern_min;
  logic [31:0] pattern_max;
  logic        continuous;
  logic        order_apply;
  logic        event_apply;
  logic [31:0] holdoff_cycles;

  trg_merge_config u_config (
    .clk_acq        (clk_acq),
    .rst_acq_n      (rst_acq_n),
    .scan_mode      (scan_mode),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .apply_table    (north_apply),
    .apply_limits   (order_apply),
    .apply_holdoff  (event_apply),
    .pattern_table  (pattern_table),
    .pattern_enable (pattern_enable),
    .pattern_min    (pattern_min),
    .pattern_max    (pattern_max),
    .continuous     (continuous),
    .holdoff_cycles (holdoff_cycles)
  );

  // ==========================================================================
  // Stage 1: per-lane order and pattern lookup
  // ==========================================================================

  logic [15:0]      lane_pattern;
  logic [15:0]      lane_fall_first;
  logic [15:0][4:0] lane_fall_first_frac;
  logic [15:0]      lane_fall_second;
  logic [15:0][4:0] lane_fall_second_frac;
  logic [15:0]      lane_rise_first;
  logic [15:0][4:0] lane_rise_first_frac;
  logic [15:0]      lane_rise_second;
  logic [15:0][4:0] lane_rise_second_frac;
  logic [3:0]       end_vector;
  logic             pattern_end;

  for (genvar l = 0; l < 16; l++) begin : g_lane
    logic [3:0]      state_before;
    logic [3:0]      state_after;
    logic [3:0][4:0] frac;

    for (genvar k = 0; k < 4; k++) begin : g_channel
      assign state_before[k] = band_history[k][l];
      assign state_after[k]  = band_history[k][l+1];
      assign frac[k]         = band_frac[k][5*l+4:5*l];
    end

    trg_merge_lane u_lane (
      .pattern_table    (pattern_table),
      .valid            (band_valid),
      .state_before     (state_before),
      .state_after      (state_after),
      .frac             (frac),
      .pattern_before   (lane_pattern[l]),
      .fall_first       (lane_fall_first[l]),
      .fall_first_frac  (lane_fall_first_frac[l]),
      .fall_second      (lane_fall_second[l]),
      .fall_second_frac (lane_fall_second_frac[l]),
      .rise_first       (lane_rise_first[l]),
      .rise_first_frac  (lane_rise_first_frac[l]),
      .rise_second      (lane_rise_second[l]),
      .rise_second_frac (lane_rise_second_frac[l])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_end
    assign end_vector[k] = band_history[k][16];
  end

  assign pattern_end = pattern_table[end_vector];

  // earliest tile event, lower channel first on a tie
  logic [3:0] tile_beaten;
  logic [3:0] tile_win;
  logic       tile_valid;
  logic [8:0] tile_offset;
  logic       tile_width;
  logic       tile_overrun;
  logic [1:0] tile_channel;
  logic [3:0] overrun;
  logic       drop;

  assign overrun = band_overrun & band_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tile_beaten[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (j < k) begin
          tile_beaten[k] = tile_beaten[k] | (band_qual_valid[j] & (band_qual_offset[j] <= band_qual_offset[k]));
        end else if (j > k) begin
          tile_beaten[k] = tile_beaten[k] | (band_qual_valid[j] & (band_qual_offset[j] < band_qual_offset[k]));
        end
      end
    end
  end

  assign tile_win   = band_qual_valid & ~tile_beaten;
  assign tile_valid = |band_qual_valid;

  always_comb begin
    tile_offset  = '0;
    tile_width   = 1'b0;
    tile_overrun = 1'b0;
    tile_channel = '0;
    for (int k = 0; k < 4; k++) begin
      tile_offset  = tile_offset | (band_qual_offset[k] & {9{tile_win[k]}});
      tile_width   = tile_width | (band_qual_width[k] & tile_win[k]);
      tile_overrun = tile_overrun | (overrun[k] & tile_win[k]);
      tile_channel = tile_channel | (2'(k) & {2{tile_win[k]}});
    end
  end

  // restart, apply and arm all end the pattern measurement
  assign drop = (|band_restart) | band_cmd[0] | band_cmd[1];

  logic [16:0]      order_pattern;
  logic [15:0]      order_fall_first;
  logic [15:0][4:0] order_fall_first_frac;
  logic [15:0]      order_fall_second;
  logic [15:0][4:0] order_fall_second_frac;
  logic [15:0]      order_rise_first;
  logic [15:0][4:0] order_rise_first_frac;
  logic [15:0]      order_rise_second;
  logic [15:0][4:0] order_rise_second_frac;
  logic             order_drop;
  logic             order_arm;
  logic             order_stop;
  logic             order_continuous;
  logic [47:0]      order_cycle;
  logic             order_tile_valid;
  logic [8:0]       order_tile_offset;
  logic             order_tile_width;
  logic             order_tile_overrun;
  logic [1:0]       order_tile_channel;
  logic             order_any_overrun;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      order_pattern          <= '0;
      order_fall_first       <= '0;
      order_fall_first_frac  <= '0;
      order_fall_second      <= '0;
      order_fall_second_frac <= '0;
      order_rise_first       <= '0;
      order_rise_first_frac  <= '0;
      order_rise_second      <= '0;
      order_rise_second_frac <= '0;
      order_drop             <= 1'b0;
      order_apply            <= 1'b0;
      order_arm              <= 1'b0;
      order_stop             <= 1'b0;
      order_continuous       <= 1'b0;
      order_cycle            <= '0;
      order_tile_valid       <= 1'b0;
      order_tile_offset      <= '0;
      order_tile_width       <= 1'b0;
      order_tile_overrun     <= 1'b0;
      order_tile_channel     <= '0;
      order_any_overrun      <= 1'b0;
    end else begin
      order_pattern          <= {pattern_end, lane_pattern};
      order_fall_first       <= lane_fall_first & {16{pattern_enable}};
      order_fall_first_frac  <= lane_fall_first_frac;
      order_fall_second      <= lane_fall_second & {16{pattern_enable}};
      order_fall_second_frac <= lane_fall_second_frac;
      order_rise_first       <= lane_rise_first;
      order_rise_first_frac  <= lane_rise_first_frac;
      order_rise_second      <= lane_rise_second;
      order_rise_second_frac <= lane_rise_second_frac;
      order_drop             <= drop;
      order_apply            <= band_cmd[0];
      order_arm              <= band_cmd[1];
      order_stop             <= band_cmd[2];
      order_continuous       <= continuous;
      order_cycle            <= band_cycle;
      order_tile_valid       <= tile_valid;
      order_tile_offset      <= tile_offset;
      order_tile_width       <= tile_width;
      order_tile_overrun     <= tile_overrun;
      order_tile_channel     <= tile_channel;
      order_any_overrun      <= |overrun;
    end
  end

  // ==========================================================================
  // Stage 2: last-rise scan and durations
  // ==========================================================================

  logic [15:0][4:0] lane_rise_last_frac;
  logic [15:0]      prior;
  logic [15:0][8:0] prior_offset;
  logic             rise_any;
  logic [8:0]       rise_last_offset;

  for (genvar l = 0; l < 16; l++) begin : g_rise_last
    assign lane_rise_last_frac[l] = order_rise_second[l] ? order_rise_second_frac[l] : order_rise_first_frac[l];
  end

  trg_merge_scan u_scan (
    .rise         (order_rise_first),
    .rise_frac    (lane_rise_last_frac),
    .prior        (prior),
    .prior_offset (prior_offset),
    .any          (rise_any),
    .last_offset  (rise_last_offset)
  );

  // Pattern-true interval carried across cycles. The elapsed count is the
  // distance from its rise to the start of the cycle, held at 2^32 or more
  // once it gets there.
  logic        measuring;
  logic [32:0] elapsed;
  logic        measuring_start;

  assign measuring_start = measuring & ~order_drop & order_pattern[0];

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      measuring <= 1'b0;
      elapsed   <= '0;
    end else if (rise_any) begin
      measuring <= order_pattern[16];
      elapsed   <= 33'd512 - 33'(rise_last_offset);
    end else begin
      measuring <= measuring_start & order_pattern[16];
      if (!elapsed[32]) begin
        elapsed <= elapsed + 33'd512;
      end
    end
  end

  // A lane that starts with the pattern true has its first fall measured
  // from the last rise of an earlier lane, or from the carried rise when
  // no lane of the cycle has risen yet.
  logic [15:0][8:0] rise_offset;
  logic [15:0][8:0] first_duration;
  logic [15:0][4:0] second_rise_frac;
  logic [15:0][4:0] second_duration;
  logic [15:0]      first_measured;
  logic [15:0]      first_carried;
  logic [8:0]       carried_offset;

  for (genvar l = 0; l < 16; l++) begin : g_duration
    assign rise_offset[l]      = order_pattern[l] ? prior_offset[l] : {4'(l), order_rise_first_frac[l]};
    assign first_duration[l]   = {4'(l), order_fall_first_frac[l]} - rise_offset[l];
    assign second_rise_frac[l] = order_pattern[l] ? order_rise_first_frac[l] : order_rise_second_frac[l];
    assign second_duration[l]  = order_fall_second_frac[l] - second_rise_frac[l];
    assign first_measured[l]   = order_fall_first[l] & (~order_pattern[l] | prior[l]);
    assign first_carried[l]    = order_fall_first[l] & order_pattern[l] & ~prior[l] & measuring_start;
  end

  // The carried rise can only end at the first fall of the cycle, so its
  // sum is formed here from a pick that does not wait for the scan.
  logic        fall_taken;
  logic [32:0] carried_duration;

  always_comb begin
    fall_taken     = 1'b0;
    carried_offset = '0;
    for (int l = 0; l < 16; l++) begin
      carried_offset = carried_offset | ({4'(l), order_fall_first_frac[l]} & {9{order_fall_first[l] & ~fall_taken}});
      fall_taken     = fall_taken | order_fall_first[l];
    end
  end

  assign carried_duration = elapsed + 33'(carried_offset);

  logic [15:0][4:0] scan_fall_first_frac;
  logic [15:0][4:0] scan_fall_second_frac;
  logic [15:0][8:0] scan_first_duration;
  logic [15:0][4:0] scan_second_duration;
  logic [15:0]      scan_first_measured;
  logic [15:0]      scan_first_carried;
  logic [15:0]      scan_second_measured;
  logic [32:0]      scan_carried_duration;
  logic             scan_apply;
  logic             scan_arm;
  logic             scan_stop;
  logic             scan_continuous;
  logic [47:0]      scan_cycle;
  logic             scan_tile_valid;
  logic [8:0]       scan_tile_offset;
  logic             scan_tile_width;
  logic             scan_tile_overrun;
  logic [1:0]       scan_tile_channel;
  logic             scan_any_overrun;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      scan_fall_first_frac  <= '0;
      scan_fall_second_frac <= '0;
      scan_first_duration   <= '0;
      scan_second_duration  <= '0;
      scan_first_measured   <= '0;
      scan_first_carried    <= '0;
      scan_second_measured  <= '0;
      scan_carried_duration <= '0;
      scan_apply            <= 1'b0;
      scan_arm              <= 1'b0;
      scan_stop             <= 1'b0;
      scan_continuous       <= 1'b0;
      scan_cycle            <= '0;
      scan_tile_valid       <= 1'b0;
      scan_tile_offset      <= '0;
      scan_tile_width       <= 1'b0;
      scan_tile_overrun     <= 1'b0;
      scan_tile_channel     <= '0;
      scan_any_overrun      <= 1'b0;
    end else begin
      scan_fall_first_frac  <= order_fall_first_frac;
      scan_fall_second_frac <= order_fall_second_frac;
      scan_first_duration   <= first_duration;
      scan_second_duration  <= second_duration;
      scan_first_measured   <= first_measured;
      scan_first_carried    <= first_carried;
      scan_second_measured  <= order_fall_second;
      scan_carried_duration <= carried_duration;
      scan_apply            <= order_apply;
      scan_arm              <= order_arm;
      scan_stop             <= order_stop;
      scan_continuous       <= order_continuous;
      scan_cycle            <= order_cycle;
      scan_tile_valid       <= order_tile_valid;
      scan_tile_offset      <= order_tile_offset;
      scan_tile_width       <= order_tile_width;
      scan_tile_overrun     <= order_tile_overrun;
      scan_tile_channel     <= order_tile_channel;
      scan_any_overrun      <= order_any_overrun;
    end
  end

  // ==========================================================================
  // Stage 3: duration compare
  // ==========================================================================

  // Durations inside the cycle are below 512, so only the low nine bits of
  // the limits are compared once the upper bits are checked.
  logic min_short;
  logic max_long;
  logic carried_qualified;

  assign min_short = ~|pattern_min[31:9];
  assign max_long  = |pattern_max[31:9];

  assign carried_qualified = ~scan_carried_duration[32] & (scan_carried_duration[31:0] >= pattern_min) &
                             (scan_carried_duration[31:0] <= pattern_max);

  logic [15:0]      first_qualified;
  logic [15:0]      second_qualified;
  logic [15:0]      lane_event;
  logic [15:0][4:0] lane_event_frac;

  for (genvar l = 0; l < 16; l++) begin : g_compare
    logic [8:0] second_duration_long;

    assign second_duration_long = {4'd0, scan_second_duration[l]};

    assign first_qualified[l]  = (scan_first_measured[l] & min_short &
                                  (scan_first_duration[l] >= pattern_min[8:0]) &
                                  (max_long | (scan_first_duration[l] <= pattern_max[8:0]))) |
                                 (scan_first_carried[l] & carried_qualified);
    assign second_qualified[l] = scan_second_measured[l] & min_short &
                                 (second_duration_long >= pattern_min[8:0]) &
                                 (max_long | (second_duration_long <= pattern_max[8:0]));
    assign lane_event[l]       = first_qualified[l] | second_qualified[l];
    assign lane_event_frac[l]  = first_qualified[l] ? scan_fall_first_frac[l] : scan_fall_second_frac[l];
  end

  logic [15:0]      compare_event;
  logic [15:0][4:0] compare_event_frac;
  logic             compare_apply;
  logic             compare_arm;
  logic             compare_stop;
  logic             compare_continuous;
  logic [47:0]      compare_cycle;
  logic             compare_tile_valid;
  logic [8:0]       compare_tile_offset;
  logic             compare_tile_width;
  logic             compare_tile_overrun;
  logic [1:0]       compare_tile_channel;
  logic             compare_any_overrun;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      compare_event        <= '0;
      compare_event_frac   <= '0;
      compare_apply        <= 1'b0;
      compare_arm          <= 1'b0;
      compare_stop         <= 1'b0;
      compare_continuous   <= 1'b0;
      compare_cycle        <= '0;
      compare_tile_valid   <= 1'b0;
      compare_tile_offset  <= '0;
      compare_tile_width   <= 1'b0;
      compare_tile_overrun <= 1'b0;
      compare_tile_channel <= '0;
      compare_any_overrun  <= 1'b0;
    end else begin
      compare_event        <= lane_event;
      compare_event_frac   <= lane_event_frac;
      compare_apply        <= scan_apply;
      compare_arm          <= scan_arm;
      compare_stop         <= scan_stop;
      compare_continuous   <= scan_continuous;
      compare_cycle        <= scan_cycle;
      compare_tile_valid   <= scan_tile_valid;
      compare_tile_offset  <= scan_tile_offset;
      compare_tile_width   <= scan_tile_width;
      compare_tile_overrun <= scan_tile_overrun;
      compare_tile_channel <= scan_tile_channel;
      compare_any_overrun  <= scan_any_overrun;
    end
  end

  // ==========================================================================
  // Stage 4: earliest pattern event
  // ==========================================================================

  logic       lane_taken;
  logic       pattern_valid;
  logic [8:0] pattern_offset;

  always_comb begin
    lane_taken     = 1'b0;
    pattern_offset = '0;
    for (int l = 0; l < 16; l++) begin
      pattern_offset = pattern_offset | ({4'(l), compare_event_frac[l]} & {9{compare_event[l] & ~lane_taken}});
      lane_taken     = lane_taken | compare_event[l];
    end
  end

  assign pattern_valid = |compare_event;

  logic        event_valid;
  logic [8:0]  event_offset;
  logic [47:0] event_cycle;
  logic        event_arm;
  logic        event_stop;
  logic        event_continuous;
  logic        event_tile_valid;
  logic [8:0]  event_tile_offset;
  logic        event_tile_width;
  logic        event_tile_overrun;
  logic [1:0]  event_tile_channel;
  logic        event_any_overrun;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      event_valid        <= 1'b0;
      event_offset       <= '0;
      event_apply        <= 1'b0;
      event_arm          <= 1'b0;
      event_stop         <= 1'b0;
      event_continuous   <= 1'b0;
      event_cycle        <= '0;
      event_tile_valid   <= 1'b0;
      event_tile_offset  <= '0;
      event_tile_width   <= 1'b0;
      event_tile_overrun <= 1'b0;
      event_tile_channel <= '0;
      event_any_overrun  <= 1'b0;
    end else begin
      event_valid        <= pattern_valid;
      event_offset       <= pattern_offset;
      event_apply        <= compare_apply;
      event_arm          <= compare_arm;
      event_stop         <= compare_stop;
      event_continuous   <= compare_continuous;
      event_cycle        <= compare_cycle;
      event_tile_valid   <= compare_tile_valid;
      event_tile_offset  <= compare_tile_offset;
      event_tile_width   <= compare_tile_width;
      event_tile_overrun <= compare_tile_overrun;
      event_tile_channel <= compare_tile_channel;
      event_any_overrun  <= compare_any_overrun;
    end
  end

  // ==========================================================================
  // Stage 5: trigger select
  // ==========================================================================

  // The pattern event wins only when strictly earlier than the tile event.
  logic pattern_first;

  assign pattern_first = event_valid & (~event_tile_valid | (event_offset < event_tile_offset));

  logic        select_valid;
  logic [8:0]  select_offset;
  logic [1:0]  select_kind;
  logic [1:0]  select_channel;
  logic        select_overrun;
  logic [47:0] select_cycle;
  logic        select_arm;
  logic        select_stop;
  logic        select_continuous;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      select_valid      <= 1'b0;
      select_offset     <= '0;
      select_kind       <= '0;
      select_channel    <= '0;
      select_overrun    <= 1'b0;
      select_cycle      <= '0;
      select_arm        <= 1'b0;
      select_stop       <= 1'b0;
      select_continuous <= 1'b0;
    end else begin
      select_valid      <= event_valid | event_tile_valid;
      select_offset     <= pattern_first ? event_offset : event_tile_offset;
      select_kind       <= pattern_first ? 2'd2 : {1'b0, event_tile_width};
      select_channel    <= pattern_first ? 2'd0 : event_tile_channel;
      select_overrun    <= pattern_first ? event_any_overrun : event_tile_overrun;
      select_cycle      <= event_cycle;
      select_arm        <= event_arm;
      select_stop       <= event_stop;
      select_continuous <= event_continuous;
    end
  end

  // ==========================================================================
  // Arm and output
  // ==========================================================================

  logic engine_armed;
  logic armed_start;
  logic trigger;
  logic holdoff_busy;

  // ARM on the same cycle as STOP wins. Events are held off after a trigger.
  assign armed_start = select_arm | (~select_stop & engine_armed);
  assign trigger     = armed_start & select_valid & ~holdoff_busy;

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      engine_armed <= 1'b0;
      trig_valid   <= 1'b0;
      trig_cycle   <= '0;
      trig_lane    <= '0;
      trig_frac    <= '0;
      trig_kind    <= '0;
      trig_channel <= '0;
      trig_overrun <= 1'b0;
    end else begin
      engine_armed <= armed_start & (select_continuous | ~trigger);
      trig_valid   <= trigger;
      trig_cycle   <= select_cycle & {48{trigger}};
      trig_lane    <= select_offset[8:5] & {4{trigger}};
      trig_frac    <= select_offset[4:0] & {5{trigger}};
      trig_kind    <= select_kind & {2{trigger}};
      trig_channel <= select_channel & {2{trigger}};
      trig_overrun <= select_overrun & trigger;
    end
  end

  assign armed = engine_armed;

  // --------------------------------------------------------------------------
  // Trigger holdoff
  // --------------------------------------------------------------------------

  // The count is loaded with the applied holdoff at a trigger and counts the
  // held-off cycles down. One clock gate per byte keeps every gated clock
  // within the tree's fanout limit of eight.
  logic [31:0] holdoff_count;
  logic [31:0] holdoff_next;
  logic        holdoff_step;
  logic [3:0]  clk_holdoff;

  assign holdoff_step = trigger | holdoff_busy;
  assign holdoff_next = holdoff_busy ? holdoff_count - 32'd1 : holdoff_cycles;

  for (genvar part = 0; part < 4; part++) begin : g_holdoff
    trg_clock_gate u_gate_holdoff (
      .clk         (clk_acq),
      .enable      (holdoff_step),
      .test_enable (scan_mode),
      .gated_clk   (clk_holdoff[part])
    );

    always_ff @(posedge clk_holdoff[part] or negedge rst_acq_n) begin
      if (!rst_acq_n) begin
        holdoff_count[8*part +: 8] <= '0;
      end else begin
        holdoff_count[8*part +: 8] <= holdoff_next[8*part +: 8];
      end
    end
  end

  always_ff @(posedge clk_acq or negedge rst_acq_n) begin
    if (!rst_acq_n) begin
      holdoff_busy <= 1'b0;
    end else if (holdoff_busy) begin
      holdoff_busy <= holdoff_count != 32'd1;
    end else begin
      holdoff_busy <= trigger & (holdoff_cycles != '0);
    end
  end

endmodule
