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

# The west column's fence holds its units through global placement only.
# The legalizer and the tree builder keep every cell that is not a member
# out of a fence, so port, clock and repair buffers of the column's own nets
# landed outside it, up to 650 um from their loads (run r17).
foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The clk_acq flops of the top are shared out so that its chains are equally
# long. Chains 0 and 1 pass through the four tiles and then run back along
# the north band to the west edge, so each takes enough of the top's flops
# there, from east to west, behind tile 3. Chain 2 holds the rest, and chain
# 3 the clk_reg flops. Each chain is stitched in the order of the flops'
# places and crosses the tile row once, since every crossing takes a track
# in the narrow channels. The tiles' own scan inputs stay on the ports, as
# in the synthesized netlist.
set tile_bottom [tcl::mathfunc::min {*}[lmap tile [instances_of $tile_master] {bbox_um $tile yMin}]]
set scan_masters [lsort -unique [lmap flop [scan_flops] {[$flop getMaster] getName}]]
set tiles [tiles_in_broadcast_order $tile_master]
set tile_lengths [tile_chain_lengths $tile_views/trg_tile.chains]

set acq_flops [chain_flops clk_acq $scan_masters]
lassign [scan_halves $acq_flops $tile_bottom] upper lower

set total [llength $acq_flops]
foreach chain $tile_chains {
    incr total [expr {[llength $tiles] * [dict get $tile_lengths $chain]}]
}
set share [expr {round(double($total) / ([llength $tile_chains] + 1))}]
foreach chain $tile_chains {
    set count [expr {max(0, $share - [llength $tiles] * [dict get $tile_lengths $chain])}]
    set tail [lreverse [lrange $upper end-[expr {$count - 1}] end]]
    set upper [lrange $upper 0 end-$count]
    stitch_tail $chain [lindex $tiles end] [scan_safe_end $tail $scan_first_stages]
}

foreach {chain clock} $scan_chains {
    if {$clock eq "clk_acq"} {
        set flops [concat $upper $lower]
    } else {
        set flops [scan_chain_order [chain_flops $clock $scan_masters] $tile_bottom]
    }
    scan_stitch "scan_in\[$chain\]" "scan_out\[$chain\]" [scan_safe_end $flops $scan_first_stages]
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

# Timing repair may not rebuffer a port's own net, which took the port
# buffer off rst_reg_n (run r16). The clock ports are left to the tree.
set clock_ports [concat {*}[lmap clock [all_clocks] {
    lmap source [get_property $clock sources] {get_full_name $source}
}]]
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
    set_dont_touch [get_nets [$net getName]]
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
