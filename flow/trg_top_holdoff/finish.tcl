# =============================================================================
# finish.tcl : final database, netlist, parasitics and GDS of the ECO top
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top_holdoff/config.tcl
source flow/trg_top/procs.tcl
source flow/trg_top_holdoff/procs.tcl

set ::clock_tree_built 1
open_stage reroute
set_extraction_rules_file $platform/rcx_patterns.rules

check_placement
global_connect

# -----------------------------------------------------------------------------
# Final files
# -----------------------------------------------------------------------------

save_stage finish
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -for_timing
write_spef $build/final.spef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The GDS is merged as the release's: kit cells and SRAMs, and the tile's
# own GDS.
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
add_to_summary finish "cells added" [llength [eco_insts]]
set handle [open $build/reports/eco_cells.txt w]
puts $handle [join [lmap inst [eco_insts] {$inst getName}] \n]
close $handle
add_to_summary finish "nets touched" [llength [eco_list eco_nets]]
