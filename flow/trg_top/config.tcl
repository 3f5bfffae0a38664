# =============================================================================
# config.tcl : trg_top layout settings by stage
# =============================================================================

# A stand-in abstract of the tile may be named until the tile is hardened.
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set min_routing_layer Metal2
set max_routing_layer Metal5
set min_clock_layer   Metal2

# -----------------------------------------------------------------------------
# Floorplan: outline
# -----------------------------------------------------------------------------

# The deserializer sits in the notch at the southeast corner.
set notch_width       1910.0
set notch_height       260.0

# Die margins around the core, and the bands from south to north. The west
# column carries the buses between the leg and the north band past the
# register file, and at 120 um wide it ran one track short on five gcell
# edges (run r09), so it takes 20 um of the east margin.
set core_margin          5.0
set west_column        140.0
set east_margin         20.0
set tile_channel        20.0
set feeder_band        520.0
set north_band_least   200.0

# Modules held in the west column, by the names of their flip-flops, and the
# fanout above which a net does not carry a module's mark to its logic
set west_column_modules  {u_control.* u_regs.u_file.*}
set cluster_fanout_limit 16

# Width of the corner east of the west column, above feeder 0's upper SRAM,
# that holds no rows (um)
set corner_width         72.0

# Utilization counts placed cells, SRAMs and tiles over the core, after
# placement and before the clock tree, and must lie from 61% to 62%. The
# synthesized cell area grows by the scan flops, port buffers and repair: at
# N = 6 it went from 536,993 um2 to 725,354 um2 placed (run r08). The core
# is sized for the middle of the band and then rounded up to whole rows. The
# L outline must stay under the partition's area limit (mm2).
set target_utilization   0.615
set cell_growth          1.35
set outline_limit        7.0

# -----------------------------------------------------------------------------
# Floorplan: macros
# -----------------------------------------------------------------------------

set tile_master      trg_tile
set feeder_master    RM_IHPSG13_1P_64x64_c2_bm_bist
set log_master       RM_IHPSG13_2P_256x32_c2_bm_bist

# Feeder SRAMs stand in two facing pairs under their tile, west aligned, with
# the side channel for the vertical buses to their east. Offsets of the four
# slots from the bottom of the feeder band, with the orientation that turns
# each SRAM's pin edge to its pair's logic strip: strips of 100 um, the pairs
# back to back, and 52 um left under the tiles for the wires that run along
# the tile row.
set feeder_slots {
    {  4.00 MX }
    {168.36 R0 }
    {238.72 MX }
    {403.08 R0 }
}

# Event-log SRAMs along the bottom of the southwest leg, pins up
set log_start_x        130.0
set log_gap             20.0
set log_orient          MX

# Keep-outs around the macros, wider on the SRAMs' pin edges, and the space
# between macros and the rows that remain
set sram_halo_pins       4.0
set sram_halo_other      2.0
set tile_halo            2.0
set row_cut_halo         1.0

# The routing blockage over the notch stands back from its inner edges, so
# that pins on those edges touch no obstruction.
set notch_setback        1.0

# -----------------------------------------------------------------------------
# Floorplan: pins
# -----------------------------------------------------------------------------

# Horizontal and vertical pin layers, used in turn along each row of pins
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical   {Metal2 Metal4}
set pin_pitch            0.96
set pin_corner_clearance 6.0

# Centre of the trigger outputs along the north edge, as a share of the width
set trigger_pins_at      0.50

# -----------------------------------------------------------------------------
# Floorplan: power grid
# -----------------------------------------------------------------------------

set rail_width           0.44
set core_strap_pitch    75.60
# Each rail joins the TopMetal1 straps by a via stack as wide as the strap,
# which takes Metal2 to Metal4 tracks. With 4 um straps, global routing ran
# 21 tracks over on 20 gcell edges, all at stacks in the west column and at
# the strap above channel 0's north mouth, and 2 um straps left 5 (run r09).
set top_strap_width      2.00
set top_strap_offset    18.90
# SRAM stripes as wide as the tile's Metal5 straps: at 2 um, the crossing
# with a 2 um TopMetal1 strap holds no TopVia1 array, and the SRAMs' supply
# pins were cut off from the grid.
set sram_strap_width     3.00
set sram_strap_pitch    16.00
set sram_strap_offset    6.00

# -----------------------------------------------------------------------------
# Floorplan: scan
# -----------------------------------------------------------------------------

# Chains of the top by clock; chains 0 and 1 run through the tiles. No chain
# may end on the first stage of a synchronizer.
set scan_enable        scan_en
set scan_chains        {2 clk_acq 3 clk_reg}
set tile_chains        {0 1}
set scan_column        60.0
set scan_row           40.0
set scan_first_stages  {*stage1*}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density        0.70
# Neighbouring constant pins of a macro share a tie cell up to this fanout,
# the design's fanout limit.
set tie_fanout           8
# Repair margins cover what sign-off finds beyond the flow's own view once
# the flow's parasitics are fitted to sign-off's (flow/common/parasitics.tcl):
# the worst residual of the routed extraction or the 95% bound of the
# global-route estimate, whichever is larger (run r22). Before the fit, the
# flow read the slow corner's capacitance 12% low and repaired setup with
# 0.30 ns and hold with 0.10 ns in hand.
set setup_margin         0.08
set hold_margin          0.05
set trial_route_fanout   1000
# Capacitance and slew repair on the global-route estimate keep 15% in
# hand. That estimate reads the most loaded nets 18% low on average and 44%
# at the 95th percentile, so the eco stage repairs both limits once more on
# the routed extraction, whose residual asks 7% for the load and 5% for the
# slew (run r22).
set cap_margin           15
set slew_margin          15
set eco_cap_margin        7
set eco_slew_margin       5
set eco_hold_margin    0.01

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Every signal layer keeps 85% of its tracks for global routing. With 65%
# taken off Metal2 and 50% off Metal3, as on flat blocks, the tile channels
# and the west column beside feeder 0 counted 1,700 tracks over the adjusted
# capacity, all on free tracks, and the detailed router still closed clean.
set routing_adjustments {
    Metal2 0.15
    Metal3 0.15
    Metal4 0.15
    Metal5 0.15
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_root_cell      sg13g2_buf_16
set clock_trunk_cell     sg13g2_buf_8
set clock_tap_cell       sg13g2_buf_8
set clock_gate_cell      sg13g2_slgcp_1
set clock_tree_cells     {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size   8
set clock_max_skew       0.25
set trunk_below_tiles   12.0

# The mean clock latency from the tile's pin to its port registers at the
# slow corner, which the tile's abstract measures on its routed extraction.
# The tile pins are delayed so that this mean meets the top's registers at
# the ports. A fixed 0.93 ns from the tile's tree report, against a port
# mean of 0.80 ns, left those registers 0.23 to 0.61 ns late (run r22).
proc tile_clock_figure {name} {
    set handle [open $::tile_views/trg_tile.clock]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[lindex $line 0] eq $name} {
            return [lindex $line 1]
        }
    }
    error "no $name in $::tile_views/trg_tile.clock"
}
set tile_internal_latency [tile_clock_figure port_register_mean]

# The SRAMs take their clock this far ahead of their feeder's registers, to
# meet the macro's input hold without delay cells. Advances of 0.7 and 1.2 ns
# still missed hold on A_DIN by up to 0.46 and 0.31 ns at the fast corner
# once derates and uncertainty were counted.
set sram_advance         1.40

# Branch delays are made of buffers, which follow the tree from corner to
# corner where delay cells do not. A buffer adds 0.09 to 0.15 ns at the slow
# corner, so counts are taken at the upper end and rounded down. Taps may not
# raise a clock net over the fanout limit, and they weigh distance against
# arrival.
set clock_delay_cell     sg13g2_buf_2
set clock_delay_step     0.12
set clock_delay_rounds   6
set clock_fanout_limit   8
set tap_distance_cost    0.05
set tap_candidates       6
