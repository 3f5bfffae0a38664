# ============================================================================
# floorplan.tcl : outline, pins, scan flops and grid of the tile
# ============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/trg_tile/config.tcl

open_stage synth

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twin $master]} {
        set master [dict get $scan_twin $master]
    }
    set master [[ord::get_db] findMaster $master]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_rows  [expr {int(ceil($cell_growth * $synth_area / $target_utilization / $core_width / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]
puts [format "outline %.2f x %.2f um, %d rows, for %.0f um2 of synthesized cells" \
    $die_width $die_height $core_rows $synth_area]

set core_top   [expr {$die_height - $core_margin_y}]
set core_right [expr {$die_width - $core_margin_x}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
make_level_tracks
set_level_layers

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap comes before the grid, since replacing cells once the grid is
# built has crashed on this kit.
scan_swap scan_en

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Metal1 rails, sparse Metal4 straps, and Metal5 straps that are the tile's
# supply pins. The top joins the Metal5 pins from TopMetal1 and routes its
# own signals east to west on Metal5 between them.
set rail_width 0.44
set m4_width   2.20
set m4_pitch   75.60
set m4_offset  37.80
set m5_width   3.00
set m5_pitch   75.60
set m5_offset  18.90

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $m4_width -pitch $m4_pitch -offset $m4_offset
add_pdn_stripe -grid tile -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins go in after the grid, so that vertical pins keep off the Metal4 straps.
set straps [strap_spans Metal4 1.0]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

# South: the samples over the feeder's side channel (x 790 to 915), one pin
# every 0.96 um on Metal2 and Metal4 in turn, lane 0 to 15 from west to
# east. The clock sits at the centre of the edge, where the top's tree ends,
# with the reset and scan controls beside it.
set sample_pins_middle 852.5
set samples [concat smp_valid [ordered_ports {smp_data[*]}]]
set offsets [pin_row [llength $samples] $sample_pins_middle 0.96 0.48]
place_pins_at south [alternate_layers $offsets Metal2 Metal4 $straps] $samples $offsets

set controls {scan_en rst_acq_n clk_acq scan_mode}
set offsets [lmap step {-2 -1 0 1} {expr {$middle_x + 4.80 * $step}}]
place_pins_at south [alternate_layers $offsets Metal2 Metal4 $straps] $controls $offsets

# North: the bundle, with each lane's state and fraction bits together, in
# the order of the lanes below
set bundle [concat xing_valid xing_state_prev [ordered_ports {xing_cycle[*]}]]
set fractions [ordered_ports {xing_frac[*]}]
for {set lane 0} {$lane < 16} {incr lane} {
    lappend bundle "xing_state\[$lane\]"
    lappend bundle {*}[lrange $fractions [expr {5 * $lane}] [expr {5 * $lane + 4}]]
}
lappend bundle xing_overrun xing_restart {*}[ordered_ports {xing_cmd[*]}]
lappend bundle {*}[ordered_ports {qual_*}]
set bundle_pitch 5.28
set offsets [pin_row [llength $bundle] $middle_x $bundle_pitch 0.48]
place_pins_at north [alternate_layers $offsets Metal2 Metal4 $straps] $bundle $offsets

# West and east: the broadcast in and out at identical offsets, four Metal3
# tracks apart, so that neighbouring tiles join by straight wires across
# the channel
set broadcast_pitch 1.68
set broadcast_in  [ordered_ports {bcast_in_*}]
set broadcast_out [lmap name $broadcast_in {string map {bcast_in_ bcast_out_} $name}]
set offsets [pin_row [llength $broadcast_in] $middle_y $broadcast_pitch 0.42]
place_pins_at west Metal3 $broadcast_in $offsets
place_pins_at east Metal3 $broadcast_out $offsets

# Chain 0 runs through the south half and chain 1 through the north half,
# each at the same offset on both edges.
set offsets [list [expr {$die_height / 4}] [expr {$die_height * 3 / 4}]]
place_pins_at west Metal3 {scan_in[0] scan_in[1]} $offsets
place_pins_at east Metal3 {scan_out[0] scan_out[1]} $offsets

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

save_stage floorplan
report_stage floorplan
