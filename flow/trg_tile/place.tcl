# ============================================================================
# place.tcl : placement, scan chains and repair of the tile
# ============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/trg_tile/config.tcl

open_stage floorplan

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The placer's own repair passes buffered for the limits and for timing at
# half-spread places, and are left to the repair after placement: without
# them the tile's repair buffers fell from 29,272 to 21,308 um2 (run r23).
# At the top the repair after placement needed as many buffers, so its
# placer keeps them.
set place_density 0.72
global_placement -timing_driven -virtual_cts -keep_resize_below_overflow 0 -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Two chains of equal length, each from its west pin to its east pin: the
# southern half of the flops, by height, and the northern half, each
# stitched in the order of the flops' places in columns 40 um wide.
# Synchronizer first stages (stage1) never end a chain.
set scan_column       40.0
set scan_first_stages {*stage1*}

set by_height [lsort -integer -index 0 [lmap flop [scan_flops] {list [lindex [inst_centre $flop] 1] $flop}]]
set flops [lmap entry $by_height {lindex $entry 1}]
set half [expr {([llength $flops] + 1) / 2}]
set south [lrange $flops 0 [expr {$half - 1}]]
set north [lrange $flops $half end]
scan_stitch {scan_in[0]} {scan_out[0]} [scan_safe_end [scan_order $south $scan_column] $scan_first_stages]
scan_stitch {scan_in[1]} {scan_out[1]} [scan_safe_end [scan_order $north $scan_column] $scan_first_stages]

# The top balances its own chains against the tile's, so the lengths are
# kept with the block and written out with the views.
set block [ord::get_db_block]
odb::dbIntProperty_create $block scan_chain_0 [llength $south]
odb::dbIntProperty_create $block scan_chain_1 [llength $north]

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

buffer_ports -inputs -outputs

# Ports under case analysis get no buffer from buffer_ports, so scan_en and
# scan_mode get theirs here, and repair builds the scan enable tree behind it.
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_buffered
}

repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
repair_design -case_ports

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The input ports' hold padding is known before the tree, so it goes in
# first, while the placer can still make room beside the input registers.
# Hold repair after setup repair gives up rather than move cells on the
# paths that setup repair has just closed.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -hold_beyond 0.0
global_placement -incremental -density $place_density
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

save_stage place
estimate_parasitics -placement
report_stage place

# Congestion estimate from a trial global route of a copy
set routable [check_routability -allow_congestion -report_file $build/reports/place_congestion.rpt]
add_to_summary place "routable" [expr {$routable ? "yes" : "no"}]
add_to_summary place "congested gcells" [congested_places $build/reports/place_congestion.rpt]
