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

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------

# Against release 1.3 (run r20): power about 2% under 329.94 mW, the top's
# cells 5% under 882,063 um2, and the L's bounding box at the outline that
# the floorplan sizes for 61% to 62% after placement
[[goal]]
figure = "power_mw"
max    = 323

[[goal]]
figure = "cell_area_um2"
max    = 837960

[[goal]]
figure = "die_area_um2"
max    = 7341516
