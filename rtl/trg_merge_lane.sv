// ============================================================================
// trg_merge_lane.sv : pattern rises and falls within one lane
// ============================================================================

module trg_merge_lane (
  input  logic [15:0]     pattern_table,
  input  logic [3:0]      valid,
  input  logic [3:0]      state_before,
  input  logic [3:0]      state_after,
  input  logic [3:0][4:0] frac,
  output logic            pattern_before,
  output logic            fall_first,
  output logic [4:0]      fall_first_frac,
  output logic            fall_second,
  output logic [4:0]      fall_second_frac,
  output logic            rise_first,
  output logic [4:0]      rise_first_frac,
  output logic            rise_second,
  output logic [4:0]      rise_second_frac
);

  logic [3:0]      change;
  logic [3:0][3:0] earlier;
  logic [3:0][3:0] vector_before;
  logic [3:0][3:0] vector_after;
  logic [3:0]      rise;
  logic [3:0]      fall;
  logic [3:0]      fall_behind;
  logic [3:0]      rise_behind;

  // changes of the four channels
  assign change = valid & (state_after ^ state_before);

  // fraction order, earlier[j][k] when j is strictly ahead of k
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        earlier[j][k] = frac[j] < frac[k];
      end
    end
  end

  // state vector just before and just after the group of change k
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (j == k) begin
          vector_before[k][j] = state_before[j];
          vector_after[k][j]  = state_after[j];
        end else begin
          vector_before[k][j] = state_before[j] ^ (change[j] & earlier[j][k]);
          vector_after[k][j]  = state_before[j] ^ (change[j] & ~earlier[k][j]);
        end
      end
    end
  end

  // table lookup
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rise[k] = change[k] & ~pattern_table[vector_before[k]] & pattern_table[vector_after[k]];
      fall[k] = change[k] & pattern_table[vector_before[k]] & ~pattern_table[vector_after[k]];
    end
  end

  assign pattern_before = pattern_table[state_before];

  // Four groups at most alternate between rise and fall, so a lane holds
  // at most two of each and a fall behind another fall is the second one.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fall_behind[k] = 1'b0;
      rise_behind[k] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        fall_behind[k] = fall_behind[k] | (fall[j] & earlier[j][k]);
        rise_behind[k] = rise_behind[k] | (rise[j] & earlier[j][k]);
      end
    end
  end

  assign fall_first  = |fall;
  assign fall_second = |(fall & fall_behind);
  assign rise_first  = |rise;
  assign rise_second = |(rise & rise_behind);

  always_comb begin
    fall_first_frac  = '0;
    fall_second_frac = '0;
    rise_first_frac  = '0;
    rise_second_frac = '0;
    for (int k = 0; k < 4; k++) begin
      fall_first_frac  = fall_first_frac  | (frac[k] & {5{fall[k] & ~fall_behind[k]}});
      fall_second_frac = fall_second_frac | (frac[k] & {5{fall[k] & fall_behind[k]}});
      rise_first_frac  = rise_first_frac  | (frac[k] & {5{rise[k] & ~rise_behind[k]}});
      rise_second_frac = rise_second_frac | (frac[k] & {5{rise[k] & rise_behind[k]}});
    end
  end

endmodule
