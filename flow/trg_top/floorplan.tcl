# =============================================================================
# floorplan.tcl : trg_top outline, macros, pins, grid and scan flops
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/trg_top/config.tcl
source flow/trg_top/procs.tcl

open_stage synth

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$tech getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The width follows the tile row, and the north band takes up what the cells
# need to meet the target utilization; the notch is the deserializer's.
set tile_cell   [[ord::get_db] findMaster $tile_master]
set tile_width  [expr {double([$tile_cell getWidth]) / $unit}]
set tile_height [expr {double([$tile_cell getHeight]) / $unit}]

# Tiles stand on the 0.48 um site grid, and 920 um is no whole number of
# sites, so the pitch is rounded down to whole sites: every channel is then
# 19.84 um, where a 940 um pitch left one of them 20.32 um wide.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        set site_width [expr {double([$site getWidth]) / $unit}]
    }
}
set tile_pitch  [expr {floor(($tile_width + $tile_channel) / $site_width) * $site_width}]

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die_width [expr {$west_column + 4 * $tile_width + 3 * $tile_channel + $east_margin}]
set tile_y    [expr {$notch_height + $feeder_band}]
set needed    [expr {($macro_area + $cell_growth * $cell_area) / $target_utilization}]
set die_height [expr {($needed + $notch_width * $notch_height) / ($die_width - 2 * $core_margin) + 2 * $core_margin}]
set die_height [expr {max($die_height, $tile_y + $tile_height + $north_band_least)}]
set die_height [expr {ceil($die_height / 3.78) * 3.78}]
set notch_x    [expr {$die_width - $notch_width}]

set outline_area [expr {($die_width * $die_height - $notch_width * $notch_height) / 1e6}]
puts [format "outline %.1f x %.1f um, notch %.1f x %.1f um, L area %.3f mm2" \
    $die_width $die_height $notch_width $notch_height $outline_area]
if {$outline_area > $outline_limit} {
    puts [format "WARNING: the L outline of %.3f mm2 exceeds the %.1f mm2 limit" $outline_area $outline_limit]
}
puts [format "macros %.0f um2, cells %.0f um2 from synthesis" $macro_area $cell_area]

# The rows follow the L. The die is then set to the bounding box, with the
# notch closed by blockages: the router counts a polygon die's notch as an
# obstruction that the pins on its inner edges would touch.
set margin $core_margin
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $notch_x 0 $notch_x $notch_height $die_width $notch_height \
                   $die_width $die_height 0 $die_height] \
    -core_area [list $margin $margin [expr {$notch_x - $margin}] $margin \
                    [expr {$notch_x - $margin}] [expr {$notch_height + $margin}] \
                    [expr {$die_width - $margin}] [expr {$notch_height + $margin}] \
                    [expr {$die_width - $margin}] [expr {$die_height - $margin}] \
                    $margin [expr {$die_height - $margin}]]
$block setDieArea [odb::Rect [to_dbu 0] [to_dbu 0] [to_dbu $die_width] [to_dbu $die_height]]

# The rows are cut under the macros below, so the L-shaped core's area is
# kept with the block for the utilization reports.
odb::dbDoubleProperty_create $block core_area_um2 [row_area]

make_level_tracks
set_level_layers

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------

hard_blockage $notch_x 0 $die_width $notch_height
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [to_dbu [expr {$notch_x + $notch_setback}]] [to_dbu 0] \
        [to_dbu $die_width] [to_dbu [expr {$notch_height - $notch_setback}]]
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# West to east in broadcast order: each tile's bcast_in comes from the one
# before it, and the first from the top's control.
set tiles [tiles_in_broadcast_order $tile_master]
set index 0
foreach tile $tiles {
    set x [expr {$west_column + $index * $tile_pitch}]
    place_macro_at $tile $x $tile_y R0
    halo $tile $tile_halo $tile_halo $tile_halo $tile_halo
    incr index
}

# plain channels between the tiles, as high as the tiles stand once on the
# row grid
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    hard_blockage [bbox_um $left xMax] [bbox_um $left yMin] [bbox_um $right xMin] [bbox_um $left yMax]
}

# -----------------------------------------------------------------------------
# Feeder SRAMs
# -----------------------------------------------------------------------------

# Each feeder is found from the registers that drive its tile's samples.
set index 0
foreach tile $tiles {
    set srams [feeder_srams $tile $feeder_master]
    if {[llength $srams] != [llength $feeder_slots]} {
        error "tile [$tile getName] has [llength $srams] feeder SRAMs"
    }
    set x [expr {$west_column + $index * $tile_pitch}]
    foreach sram $srams slot $feeder_slots {
        lassign $slot offset orient
        place_macro_at $sram $x [expr {$notch_height + $offset}] $orient
        if {$orient eq "MX"} {
            halo $sram $sram_halo_other $sram_halo_other $sram_halo_other $sram_halo_pins
        } else {
            halo $sram $sram_halo_other $sram_halo_pins $sram_halo_other $sram_halo_other
        }
    }

    # The backs of the two pairs face each other across a gap too narrow for
    # logic.
    set lower [lindex $srams 1]
    set upper [lindex $srams 2]
    hard_blockage $x [bbox_um $lower yMax] \
        [expr {$x + [bbox_um $lower xMax] - [bbox_um $lower xMin]}] [bbox_um $upper yMin]
    incr index
}

# -----------------------------------------------------------------------------
# Event-log SRAMs
# -----------------------------------------------------------------------------

set x $log_start_x
foreach sram [sort_by_name [instances_of $log_master]] {
    place_macro_at $sram $x $core_margin $log_orient
    halo $sram $sram_halo_other $sram_halo_other $sram_halo_other $sram_halo_pins
    set x [expr {$x + [bbox_um $sram xMax] - [bbox_um $sram xMin] + $log_gap}]
}

# No rows, and so no rails, under the macros or touching their edges
cut_rows -halo_width_x $row_cut_halo -halo_width_y $row_cut_halo

# Nor at the corner of the west column and the tile row, above feeder 0's
# upper SRAM, where the column's buses turn east and enter tile 0's west
# edge. Rails there would be tied by via stacks to the TopMetal1 strap that
# crosses it, and the stacks took the tracks that those buses need (run r16).
set upper_sram_top [expr {$notch_height + [lindex $feeder_slots end 0] + [sram_height $feeder_master]}]
set cut [cut_row_stretch $west_column $upper_sram_top [expr {$west_column + $corner_width}] $tile_y]
puts "corner of the west column: $cut rows cut"

# Nor in the channels between tiles, which are closed to cells. Their rails
# would be tied by via stacks to the TopMetal1 strap above channel 0, and
# each stack takes Metal2 to Metal4 tracks where the nets that cross the
# tile row crowd into the channel's north mouth.
set reach [expr {$tile_halo + $row_cut_halo}]
foreach left [lrange $tiles 0 end-1] right [lrange $tiles 1 end] {
    set removed [remove_rows [bbox_um $left xMax] [expr {[bbox_um $left yMin] - $reach}] \
                     [bbox_um $right xMin] [expr {[bbox_um $left yMax] + $reach}]]
    puts "channel east of [$left getName]: $removed rows removed"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Samples of channels 0 and 1 on the notch's west edge, 2 and 3 on its north
# edge under their feeders' side channels
set west_names {}
foreach channel {0 1} {
    lappend west_names {*}[ordered_ports smp_ch${channel}_data*] smp_ch${channel}_valid
}
place_inner_pins west $notch_x $west_names $pin_corner_clearance $pin_pitch $pin_layers_horizontal

set index 0
foreach tile $tiles {
    if {$index >= 2} {
        set names [list {*}[ordered_ports smp_ch${index}_data*] smp_ch${index}_valid]
        set channel_middle [expr {[bbox_um $tile xMin] + $tile_width - ($tile_width - [sram_width $feeder_master]) / 2.0}]
        set first [expr {$channel_middle - $pin_pitch * ([llength $names] - 1) / 2.0}]
        place_inner_pins north $notch_height $names $first $pin_pitch $pin_layers_vertical
    }
    incr index
}

# acquisition clock and reset at the notch corner
place_inner_pins north $notch_height {clk_acq rst_acq_n} \
    [expr {$notch_x + $pin_corner_clearance}] [expr {2 * $pin_pitch}] {Metal4}

# trigger outputs on the north edge
set names [ordered_ports trig_*]
set offsets [pin_row [llength $names] [expr {$trigger_pins_at * $die_width}] $pin_pitch 0.48]
place_pins_at north [alternate_layers $offsets {*}$pin_layers_vertical {}] $names $offsets

# register port on the west edge beside the register block
set names [list clk_reg rst_reg_n {*}[ordered_ports reg_*]]
set offsets [pin_row [llength $names] [expr {$notch_height / 2.0}] $pin_pitch 0.42]
place_pins_at west [alternate_layers $offsets {*}$pin_layers_horizontal {}] $names $offsets

# scan ports on the west edge beside tile 0's chain inputs
set first_tile [lindex $tiles 0]
set chain_y [iterm_y [$first_tile findITerm "scan_in\[0\]"]]
set names [list scan_en scan_mode {*}[ordered_ports scan_in*] {*}[ordered_ports scan_out*]]
set offsets [pin_row [llength $names] $chain_y $pin_pitch 0.42]
place_pins_at west [alternate_layers $offsets {*}$pin_layers_horizontal {}] $names $offsets

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

# The top's flip-flops become scan flops with their enable on scan_en, before
# the grid is built; the chains are stitched by location after global
# placement.
scan_swap $scan_enable

# Chains 0 and 1 pass through the tiles in broadcast order. They are joined
# before placement, while no repair buffer stands between a tile and a port.
foreach chain $tile_chains {
    stitch_tiles $chain $tiles
}

# -----------------------------------------------------------------------------
# West column
# -----------------------------------------------------------------------------

# The control and the register file stay in the west column beside tile 0,
# where the broadcast enters the tile row. Left free, they moved into feeder
# 0's logic strip once the memory test was added, and the global route
# overflowed there (run r16).
set region [odb::dbRegion_create $block west_column]
odb::dbBox_create $region [to_dbu $core_margin] [to_dbu $notch_height] \
    [to_dbu $west_column] [to_dbu [expr {$tile_y + $tile_height}]]
set group [odb::dbGroup_create $region west_column]
set members [module_cluster $west_column_modules $cluster_fanout_limit]
set area 0.0
foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
puts [format "west column: %d cells, %.0f um2" [llength $members] $area]

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}      -power
add_global_connection -net VDD -pin_pattern {^VDD!$}     -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}      -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on Metal1 joined to upright TopMetal1 straps. Metal5 straps over the
# open core left the rails' via stacks without room (PDN-0179), so Metal5
# carries supply only over the SRAMs and inside the tiles.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $core_strap_pitch \
    -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins run upright on Metal4: Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells [list $feeder_master $log_master] -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The tiles' supply pins are their Metal5 straps, joined from TopMetal1.
define_pdn_grid -name tile -macro -cells [list $tile_master] -halo 0
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

save_stage floorplan
report_stage floorplan
report_outline floorplan
