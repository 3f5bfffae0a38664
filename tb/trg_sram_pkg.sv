// ============================================================================
// trg_sram_pkg.sv : faults and checks of the SRAM models
// ============================================================================

package trg_sram_pkg;

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Macros are numbered by their fail bit: 4K + M for macro M of feeder K,
  // then the two log macros.
  localparam int MACROS   = 18;
  localparam int LOG_LOW  = 16;
  localparam int LOG_HIGH = 17;

  // Writes of the log's port A March C- before the address words. The
  // models mark the first and last address word and the first inverse word.
  localparam int LOG_MARCH_WRITES   = 2560;
  localparam int LOG_ADDRESS_WRITES = 256;

  // fault kinds
  localparam int FAULT_STUCK_0  = 1;
  localparam int FAULT_STUCK_1  = 2;
  localparam int FAULT_NO_RISE  = 3;
  localparam int FAULT_NO_FALL  = 4;
  localparam int FAULT_ALIAS_A  = 5;
  localparam int FAULT_ALIAS_B  = 6;
  localparam int FAULT_COUPLING = 7;

  function automatic string fault_name(input int kind);
    case (kind)
      FAULT_STUCK_0:  return "stuck-at-0";
      FAULT_STUCK_1:  return "stuck-at-1";
      FAULT_NO_RISE:  return "no rise";
      FAULT_NO_FALL:  return "no fall";
      FAULT_ALIAS_A:  return "port A alias";
      FAULT_ALIAS_B:  return "port B alias";
      FAULT_COUPLING: return "bit coupling";
      default:        return "none";
    endcase
  endfunction

  // An instance path as %m prints it, without the escapes of a flattened
  // netlist (a backslash and a closing space)
  function automatic string plain_path(input string path);
    string result;

    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path.getc(i) != "\\" && path.getc(i) != " ")
        result = {result, path.substr(i, i)};
    return result;
  endfunction

  // Position of a whole name in a path from a start position, or -1. A
  // netlist flattened for simulation may prefix a level's name (u_u_log for
  // u_log), so the name may also follow an underscore.
  function automatic int find_name(input string path, input string name, input int from);
    int last;

    last = path.len() - name.len();
    for (int i = from; i <= last; i++)
      if (path.substr(i, i + name.len() - 1) == name &&
          (i == 0 || path.getc(i - 1) == "." || path.getc(i - 1) == "_") &&
          (i == last || path.getc(i + name.len()) == "."))
        return i;
    return -1;
  endfunction

  // Whether the dot-separated names of a pattern appear in the path in order
  function automatic bit path_holds(input string path, input string pattern);
    int from;
    int start;
    int position;

    from = 0;
    start = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern.getc(i) == ".") begin
        position = find_name(path, pattern.substr(start, i - 1), from);
        if (position < 0)
          return 1'b0;
        from = position + i - start;
        start = i + 1;
      end
    end
    return 1'b1;
  endfunction

  function automatic string macro_path(input int index);
    if (index == LOG_LOW)
      return "u_log.u_low_sram";
    if (index == LOG_HIGH)
      return "u_log.u_high_sram";
    return $sformatf("u_feeder%0d.g_bank[%0d].%0s", index / 4, index % 2,
                     (index % 4 < 2) ? "u_lo_sram" : "u_hi_sram");
  endfunction

  function automatic int macro_index(input string path);
    for (int index = 0; index < MACROS; index++)
      if (path_holds(plain_path(path), macro_path(index)))
        return index;
    return -1;
  endfunction

  // ==========================================================================
  // Faults
  // ==========================================================================

  // Each fault names its macro by instance path. The models read the table
  // again whenever the generation changes. other is the bit of the cell, or
  // the word that an aliased address reaches.
  localparam int MAX_FAULTS = 32;

  int    fault_count                  = 0;
  int    fault_generation             = 0;
  string fault_macro   [MAX_FAULTS];
  int    fault_kind    [MAX_FAULTS]   = '{default: 0};
  int    fault_address [MAX_FAULTS]   = '{default: 0};
  int    fault_other   [MAX_FAULTS]   = '{default: 0};

  function automatic void fault_add(input string macro, input int kind, input int address, input int other);
    fault_macro[fault_count]   = macro;
    fault_kind[fault_count]    = kind;
    fault_address[fault_count] = address;
    fault_other[fault_count]   = other;
    fault_count++;
    fault_generation++;
  endfunction

  function automatic void faults_clear();
    fault_count = 0;
    fault_generation++;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // The quiet-cycle check skips a change of a BIST enable that a reset of the
  // port's domain caused: one sampled while the domain is in reset, or at the
  // first edge after a reset began. Port B counts both resets, since the
  // clk_acq reset clears the pass as well. A scan_mode change leaves the
  // engines undefined, so the check is off from just before scan_mode rises
  // until the reset of both domains that follows.
  bit scan_mode  = 1'b0;
  bit suspended  = 1'b0;
  bit acq_reset  = 1'b1;
  int acq_resets = 0;
  bit reg_reset  = 1'b1;
  int reg_resets = 0;

  // Whether each domain's reset has acted and ended, before which a random
  // start state of the netlist is not judged
  function automatic bit acq_reset_acted();
    return !acq_reset && acq_resets > 0;
  endfunction

  function automatic bit reg_reset_acted();
    return !reg_reset && reg_resets > 0;
  endfunction

  // ==========================================================================
  // Activity of the models
  // ==========================================================================

  int quiet_errors = 0;
  int scan_errors  = 0;
  int pin_errors   = 0;

  // Port A of every macro and port B of the log macros, counted from the
  // last activity_clear. Times are those of the clock edges at which a model
  // saw the event, and -1 before it.
  bit  a_enabled    [MACROS]    = '{default: 1'b0};
  int  a_reads      [MACROS]    = '{default: 0};
  int  a_writes     [MACROS]    = '{default: 0};
  real a_on_time    [MACROS]    = '{default: -1.0};
  real a_off_time   [MACROS]    = '{default: -1.0};
  real a_first_time [MACROS]    = '{default: -1.0};
  real a_last_time  [MACROS]    = '{default: -1.0};
  real a_mark_time  [MACROS][3] = '{default: '{default: -1.0}};

  bit  b_enabled    [2]         = '{default: 1'b0};
  int  b_reads      [2]         = '{default: 0};
  int  b_opens      [2]         = '{default: 0};
  int  b_closes     [2]         = '{default: 0};
  int  b_functional [2]         = '{default: 0};

  function automatic void activity_clear();
    for (int index = 0; index < MACROS; index++) begin
      a_reads[index]        = 0;
      a_writes[index]       = 0;
      a_on_time[index]      = -1.0;
      a_off_time[index]     = -1.0;
      a_first_time[index]   = -1.0;
      a_last_time[index]    = -1.0;
      a_mark_time[index][0] = -1.0;
      a_mark_time[index][1] = -1.0;
      a_mark_time[index][2] = -1.0;
    end
    for (int port = 0; port < 2; port++) begin
      b_reads[port]  = 0;
      b_opens[port]  = 0;
      b_closes[port] = 0;
    end
  endfunction

  function automatic int enabled_count();
    int count;

    count = 0;
    for (int index = 0; index < MACROS; index++)
      count += a_enabled[index];
    return count + b_enabled[0] + b_enabled[1];
  endfunction

endpackage
