# ============================================================================
# finish.tcl : final database, netlist, parasitics and layout
# ============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_tile/config.tcl

set ::clock_tree_built 1
open_stage route

check_placement
global_connect

# ----------------------------------------------------------------------------
# Final files
# ----------------------------------------------------------------------------

save_stage finish
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# final.spef holds the nominal extraction, and $build/extraction the copy
# of each corner that the timer reads.
extract_level_parasitics
write_spef $build/final.spef

# The layout takes the cells' own GDS. It has no density fill yet, since the
# layout writer does not take the platform's fill rules.
write_gds -tech $platform/sg13g2.lyt \
    -cells [list $ihp/sg13g2_stdcell/gds/sg13g2_stdcell.gds] \
    $build/final.gds

report_stage finish
report_clock_tree finish
