// ============================================================================
// trg_tile_scan.sv : 16-lane generate and propagate prefix
// ============================================================================

module trg_tile_scan #(
  parameter int WIDTH = 1
) (
  input  logic [15:0][WIDTH-1:0] generate_in,
  input  logic [15:0]            propagate_in,
  output logic [15:0][WIDTH-1:0] generate_out,
  output logic [15:0]            propagate_out
);

  // Kogge-Stone, lane l covers lanes 0 to l inclusive at the last level
  logic [4:0][15:0][WIDTH-1:0] gen;
  logic [4:0][15:0]            prop;

  assign gen[0]  = generate_in;
  assign prop[0] = propagate_in;

  for (genvar s = 0; s < 4; s++) begin : g_level
    for (genvar l = 0; l < 16; l++) begin : g_node
      if (l >= (1 << s)) begin : g_join
        assign gen[s+1][l]  = gen[s][l] | ({WIDTH{prop[s][l]}} & gen[s][l-(1<<s)]);
        assign prop[s+1][l] = prop[s][l] & prop[s][l-(1<<s)];
      end else begin : g_pass
        assign gen[s+1][l]  = gen[s][l];
        assign prop[s+1][l] = prop[s][l];
      end
    end
  end

  assign generate_out  = gen[4];
  assign propagate_out = prop[4];

endmodule
