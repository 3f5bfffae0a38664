# ============================================================================
# config.mk : make settings of the trigger holdoff ECO
# ============================================================================

# The patched copy of the top is synthesized as the reference netlist, and
# its layout is the top's final database with the ECO's cells grafted on.
TOP_MODULE       = trg_top
RTL              = $(sort $(wildcard $(ECO_TREE)/rtl/*.sv))
FUNC_SDC         = constraints/trg_top.func.sdc
SHIFT_SDC        = constraints/trg_top.shift.sdc
SYNTH_BLACKBOXES = trg_tile
SYNTH_LIBS       = $(CELL_LIB) $(SRAM_LIBS) $(BLOCK_LIBS_trg_top)

synth: holdoff_tree

# ECO layout stages on the top's final database
STAGES                         = graft hookup repair reroute finish
FINISH_FROM_trg_top_holdoff    = reroute
INPUT_graft                    = build/trg_top/final.odb $(BUILD)/eco_cells.tcl
INPUT_hookup                   = $(BUILD)/graft.odb
INPUT_repair                   = $(BUILD)/hookup.odb
INPUT_reroute                  = $(BUILD)/repair.odb
BEFORE_graft                   = eco_cells
BEFORE_hookup                  = graft
BEFORE_repair                  = hookup
BEFORE_reroute                 = repair
VIEWS_trg_top_holdoff          = $(VIEWS_trg_top)
LAYOUT_trg_top_holdoff         = $(LAYOUT_trg_top)
PICTURE_STAGES                 = graft reroute finish

# Checks of the ECO netlist, as of the top's
EQUIV_CLOCKS_trg_top_holdoff = $(EQUIV_CLOCKS_trg_top)
SCAN_RESETS_trg_top_holdoff  = $(SCAN_RESETS_trg_top)
SCAN_DEFINES_trg_top_holdoff = $(SCAN_DEFINES_trg_top)
SCAN_BLOCKS_trg_top_holdoff  = $(SCAN_BLOCKS_trg_top)
SCAN_LEFS_trg_top_holdoff    = $(SCAN_LEFS_trg_top)
TILE_CHAINS_trg_top_holdoff  = $(TILE_CHAINS_trg_top)

# The ECO's stages read the top's settings and procedures too.
FLOW_SHARED = flow/trg_top/config.tcl flow/trg_top/procs.tcl tools/repair.tcl

# The floorplan and scan targets are the top's, on the ECO's final layout;
# its placed utilization is the top's at placement with the cells added.
CHECK_STAGE    = final
CHECK_SETTINGS = flow/trg_top
CHECK_ARGS     = --placed-def build/trg_top/place.def --start-def build/trg_top/final.def
