# =============================================================================
# finish.tcl : trg_top final database, netlist, parasitics and GDS
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top/config.tcl
source flow/trg_top/procs.tcl

set ::clock_tree_built 1
open_stage eco

check_placement
global_connect

# -----------------------------------------------------------------------------
# Final files
# -----------------------------------------------------------------------------

save_stage finish
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# final.spef holds the nominal extraction, and $build/extraction the copy
# of each corner that the timer reads.
extract_level_parasitics
write_spef $build/final.spef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# KLayout streams the DEF with the kit's cells and SRAMs and the tile's own
# GDS. There is no density fill yet.
set lefs [list $tech_lef $cell_lef]
set macros {}
foreach sram $srams {
    lappend lefs $ihp/sg13g2_sram/lef/$sram.lef
    lappend macros $ihp/sg13g2_sram/gds/$sram.gds
}
lappend lefs $tile_views/trg_tile.lef
lappend macros build/trg_tile/final.gds

puts [exec python3 scripts/stream_gds.py --def $build/final.def --tech $platform/sg13g2.lyt \
          --lef {*}$lefs --cells $ihp/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
          --macros {*}$macros --top $level --out $build/final.gds 2>@1]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_stage finish
report_outline finish
report_clock_plan finish [tiles_in_broadcast_order $tile_master]
