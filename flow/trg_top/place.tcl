# =============================================================================
# place.tcl : trg_top placement, scan chains and repair
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/trg_top/config.tcl
source flow/trg_top/procs.tcl

open_stage floorplan

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chain 2 holds the top's clk_acq flops and chain 3 its clk_reg flops, each
# stitched in the order of the flops' places. A chain crosses the tile row
# once, since every crossing takes a track in the narrow channels.
set tile_bottom [tcl::mathfunc::min {*}[lmap tile [instances_of $tile_master] {bbox_um $tile yMin}]]
set scan_masters [lsort -unique [lmap flop [scan_flops] {[$flop getMaster] getName}]]
foreach {chain clock} $scan_chains {
    set flops [chain_flops $clock $scan_masters]
    set order [scan_safe_end [scan_chain_order $flops $tile_bottom] $scan_first_stages]
    scan_stitch "scan_in\[$chain\]" "scan_out\[$chain\]" $order
}

# -----------------------------------------------------------------------------
# Ports and electrical repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs

# Ports under case analysis get no buffer from buffer_ports, so scan_en and
# scan_mode get theirs here, and repair builds their trees behind it.
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port \
        -buffer_name ${port}_port -net_name ${port}_buffered
}

repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
repair_design

detailed_placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Save and judge
# -----------------------------------------------------------------------------

save_stage place
estimate_parasitics -placement
report_stage place
report_outline place
report_path_places place func_slow 200 setup

# Congestion from a trial global route, which is not saved. The clock nets
# have no tree yet and are left out.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -skip_large_fanout_nets $trial_route_fanout \
    -congestion_report_file $build/reports/place_congestion.rpt
