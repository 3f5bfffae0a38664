// ============================================================================
// trg_merge_scan.sv : latest pattern rise ahead of each lane
// ============================================================================

module trg_merge_scan (
  input  logic [15:0]      rise,
  input  logic [15:0][4:0] rise_frac,
  output logic [15:0]      prior,
  output logic [15:0][8:0] prior_offset,
  output logic             any,
  output logic [8:0]       last_offset
);

  // Kogge-Stone prefix, the later lane wins at each join
  logic [4:0][15:0]      found;
  logic [4:0][15:0][8:0] offset;

  for (genvar l = 0; l < 16; l++) begin : g_leaf
    assign found[0][l]  = rise[l];
    assign offset[0][l] = {4'(l), rise_frac[l]};
  end

  for (genvar s = 0; s < 4; s++) begin : g_level
    for (genvar l = 0; l < 16; l++) begin : g_node
      if (l >= (1 << s)) begin : g_join
        assign found[s+1][l]  = found[s][l] | found[s][l-(1<<s)];
        assign offset[s+1][l] = found[s][l] ? offset[s][l] : offset[s][l-(1<<s)];
      end else begin : g_pass
        assign found[s+1][l]  = found[s][l];
        assign offset[s+1][l] = offset[s][l];
      end
    end
  end

  // exclusive result for each lane
  assign prior[0]        = 1'b0;
  assign prior_offset[0] = '0;

  for (genvar l = 1; l < 16; l++) begin : g_prior
    assign prior[l]        = found[4][l-1];
    assign prior_offset[l] = offset[4][l-1];
  end

  assign any         = found[4][15];
  assign last_offset = offset[4][15];

endmodule
