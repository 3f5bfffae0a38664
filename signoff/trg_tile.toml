# ============================================================================
# trg_tile.toml : sign-off configuration of the channel tile
# ============================================================================

include = "signoff/trg_tile.limits.toml"
design = "designs/trg_tile.json"

[files]
synth = "build/trg_tile/synth.v"
def   = "build/trg_tile/final.def"
gds   = "build/trg_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trg_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trg_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flops and stitched by location in the layout flow"

# ----------------------------------------------------------------------------
# Scan mode test
# ----------------------------------------------------------------------------

# With scan_mode at 1 every clock gate must pass its clock. The test binds a
# checker into every clock gate cell, which the benches of the design may
# not do, so it stands as a bench of its own.
[[extra_bench]]
top      = "trg_tile_tb"
files    = ["tb/trg_tb_pkg.sv", "tb/trg_gate_check.sv", "tb/trg_tile_tb.sv"]
plusargs = ["+test=tile_scan_mode"]

# ----------------------------------------------------------------------------
# Port budgets of the tile
# ----------------------------------------------------------------------------

# Derived in constraints/trg_tile.func.sdc from the design values of the
# clock plan, with 5% OCV on the clock path that the two ends do not share
# and the channel wire.

[[timing.port]]
name     = "*"
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name     = "smp_*"
input_ns = [-0.4, 3.8]

[[timing.port]]
name     = "rst_acq_n"
input_ns = [-0.4, 3.0]

[[timing.port]]
name     = "bcast_in_*"
input_ns = [-0.4, 3.2]

[[timing.port]]
name     = "scan_in*"
input_ns = [-0.4, 3.2]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "bcast_out_*"
output_ns = [0.0, 4.3]

[[timing.port]]
name      = "xing_*"
output_ns = [0.0, 3.8]

[[timing.port]]
name      = "qual_*"
output_ns = [0.0, 3.8]

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------

# The tile's cells 2% under release 1.3's 412,453 um2 (run r20), and the
# outline that the floorplan sizes for 67% to 68% after placement
[[goal]]
figure = "cell_area_um2"
max    = 404204

[[goal]]
figure = "die_area_um2"
max    = 594670
