# ============================================================================
# trg_top.toml : sign-off configuration of the top partition
# ============================================================================

include  = ["signoff/trg_top.limits.toml", "signoff/trg_top.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/trg_top/synth.v"
def   = "build/trg_top/final.def"
gds   = "build/trg_top/final.gds"

# ----------------------------------------------------------------------------
# Scan mode test
# ----------------------------------------------------------------------------

# With scan_mode at 1 every clock gate must pass its clock. The test binds a
# checker into every clock gate cell, which the benches of the design may
# not do, so it stands as a bench of its own.
[[extra_bench]]
top      = "trg_tb"
files    = ["tb/trg_sram_pkg.sv", "tb/trg_tb_pkg.sv", "tb/trg_gate_check.sv", "tb/trg_tb.sv"]
plusargs = ["+test=scan_mode"]
