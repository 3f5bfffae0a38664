# ============================================================================
# route.tcl : global and detailed routing of the tile
# ============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_tile/config.tcl

set ::clock_tree_built 1
open_stage cts

# ----------------------------------------------------------------------------
# Input diodes
# ----------------------------------------------------------------------------

# The top's wires end on the tile's input pins, where the tile's own antenna
# check cannot see them, so each input gets a diode beside its pin. The
# diode's name carries no brackets: with them, the power analysis failed to
# find it in the extracted parasitics.
set antenna_cell sg13g2_antennanp
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set name diode_[string map {[ _ ] {}} [$port getName]]
    set cell [odb::dbInst_create [ord::get_db_block] $diode $name]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr diodes
}
puts "route: $diodes input diodes"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# The global-route estimate follows the extraction rules here, as before the
# fit. With the fitted layer values, which read the tile's clock nets 43%
# high, the route stage found 79 setup misses down to -0.355 ns where the
# rules found 11 down to -0.215 ns, and its repair resized 2,574 cells and
# left four gcell edges over capacity (run r23). The rules' residual against
# sign-off sets the tile's margins.
set_extraction_rules_file $platform/rcx_patterns.rules
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build/reports/route_congestion.rpt
global_route -congestion_report_file $build/reports/route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_beyond 0.0
detailed_placement
file delete -force $build/reports/route_congestion.rpt
global_route -start_incremental
global_route -end_incremental

# Detailed routing starts only from a global route without overflow, or
# with the overflow that signoff/pending lists as an open miss. The router
# writes its congestion report only while overflow is left.
set congested [congested_places $build/reports/route_congestion.rpt]
if {$congested && ![pending_miss ${level}_route_overflow]} {
    error "route: global routing left $congested gcells over capacity"
}

repair_antennas $antenna_cell -ratio_margin 10

# ----------------------------------------------------------------------------
# Fillers and detailed routing
# ----------------------------------------------------------------------------

# Fillers go in first: placed before detailed routing they come out clean.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/route_antenna.rpt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

save_stage route
extract_level_parasitics
report_stage route
add_to_summary route "congested gcells" [congested_places $build/reports/route_congestion.rpt]
report_clock_tree route
