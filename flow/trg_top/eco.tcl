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
extract_level_parasitics
report_stage eco_before

# -----------------------------------------------------------------------------
# Electrical and hold repair on the routed database
# -----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
retap_srams [tiles_in_broadcast_order $tile_master]

# The scan enable and test mode nets are held constant in both modes, so
# the timer gives them no edges and repair never sees their slews, which
# sign-off checks: 17 scan enable pins missed the 2.507 ns limit by up to
# 0.20 ns (run r23). Their case is lifted for this repair of the limits and
# then put back as each mode's constraints give it.
set test_ports [get_ports {scan_en scan_mode}]
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis $test_ports
}
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value $test_ports
}
repair_timing -hold -hold_margin $eco_hold_margin

# Repair gives every constant pin of a macro a tie of its own, which put
# 2,048 tie cells on the SRAMs' mask pins alone (14,900 um2, run r22), and
# splits shared ties again at every later repair. So neighbouring pins of a
# macro share their ties here, after the last repair, and the router joins
# them below.
share_macro_ties sg13g2_tiehi $tie_fanout
share_macro_ties sg13g2_tielo $tie_fanout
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
extract_level_parasitics
report_stage eco
