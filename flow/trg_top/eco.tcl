# =============================================================================
# eco.tcl : trg_top hold repair on the routed database
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top/config.tcl
source flow/trg_top/procs.tcl

# The route stage repairs hold on parasitics estimated from global routing.
# This stage repairs it once more on the routed database's own extraction,
# at both corners so that no setup path is lengthened unseen. Sign-off had
# found input paths from smp_ch2_data 0.01 to 0.03 ns short of hold at the
# fast corner that the route stage had met (run r10). Hold buffers go behind
# the input buffers, never onto a port's own net, which the place stage has
# marked untouchable.
set ::clock_tree_built 1
open_stage route
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco_before

# -----------------------------------------------------------------------------
# Hold repair on the routed database
# -----------------------------------------------------------------------------

set eco_hold_margin 0.05
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing of the changed nets, and fillers
# -----------------------------------------------------------------------------

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antenna.rpt

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

save_stage eco
extract_parasitics -for_timing
report_stage eco
