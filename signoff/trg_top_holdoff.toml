# ============================================================================
# trg_top_holdoff.toml : sign-off of the trigger holdoff ECO on the top
# ============================================================================

include  = ["signoff/trg_top.limits.toml", "signoff/trg_top.common.toml"]
design   = "designs/trg_top_holdoff.json"
patience = 3

# The reference netlist is the patched copy's synthesis; the layout is
# release 1.2's final top with the ECO's cells and routes added.
[files]
synth = "build/trg_top_holdoff/synth.v"
def   = "build/trg_top_holdoff/final.def"
gds   = "build/trg_top_holdoff/final.gds"

# ----------------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------------

[frozen]
start  = "build/trg_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on release 1.2's routed top adds cells in free sites and routes only the nets that it touches"

[[goal]]
figure = "cells_added"
max    = 1000

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000

# ----------------------------------------------------------------------------
# Scan mode test
# ----------------------------------------------------------------------------

# With scan_mode at 1 every clock gate must pass its clock, the new ones
# too. The test binds a checker into every clock gate cell, which the
# benches of the design may not do, so it stands as a bench of its own. The
# holdoff counter's bench, which forces the counter's state, is run by make
# (holdoff_test) instead: the mutant build flattens the design and leaves
# its registers without names, so a bench that reaches a register does not
# build there (run r19).
[[extra_bench]]
top      = "trg_tb"
files    = ["build/holdoff/tree/tb/trg_sram_pkg.sv", "build/holdoff/tree/tb/trg_tb_pkg.sv",
            "build/holdoff/tree/tb/trg_gate_check.sv", "build/holdoff/tree/tb/trg_tb.sv"]
plusargs = ["+test=scan_mode +cases=build/holdoff/tree/tests/cases/trg_tb"]
