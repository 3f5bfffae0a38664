// ============================================================================
// trg_tb_pkg.sv : functions shared by the testbenches
// ============================================================================

package trg_tb_pkg;

  // A held line of a case file stands for itself and a number of edges after
  // it, which repeat its word (an expected bundle differs only in its cycle).
  // The list holds each held line and its count of extra edges, in order.
  function automatic int held_line(input int index, input int holds[$]);
    int skipped;

    skipped = 0;
    for (int i = 0; i + 1 < holds.size(); i += 2) begin
      if (index <= holds[i])
        break;
      if (index <= holds[i] + holds[i + 1])
        return holds[i] - skipped;
      skipped += holds[i + 1];
    end
    return index - skipped;
  endfunction

  // Verdict on the clock gates after a scan mode window, empty on a pass
  function automatic string gate_verdict(input int gates, input int misses, input int fewest, input int edges);
    if (gates == 0)
      return "no clock gate checker bound, compile tb/trg_gate_check.sv with the testbench";
    if (misses != 0)
      return $sformatf("clock gates held %0d rising edges with scan_mode 1", misses);
    if (fewest < edges)
      return $sformatf("a clock gate saw %0d edges in scan mode, expected %0d or more", fewest, edges);
    return "";
  endfunction

endpackage
