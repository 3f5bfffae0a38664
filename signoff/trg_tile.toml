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
