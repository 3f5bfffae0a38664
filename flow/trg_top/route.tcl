# =============================================================================
# route.tcl : trg_top antenna diodes, global and detailed routing
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top/config.tcl
source flow/trg_top/procs.tcl

set ::clock_tree_built 1
open_stage cts

set block [ord::get_db_block]
set tiles [tiles_in_broadcast_order $tile_master]

# -----------------------------------------------------------------------------
# Diodes at the tile boundary
# -----------------------------------------------------------------------------

# The top's wires end on the tiles' pins, so each tile input gets a diode
# beside its pin, and each gate that a tile output drives gets one beside it.
# Inputs on the west edge of tiles 1 to 3 are left out: they face a channel
# with no open rows, their wire from the tile before is about 20 um long, and
# the tile holds a diode at each input of its own, which its abstract states.
set antenna_cell sg13g2_antennanp
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width  [to_um [$diode_master getWidth]]
set row_height   [to_um [$diode_master getHeight]]

proc add_diode {name net x y} {
    set cell [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    $cell setLocation [to_dbu $x] [to_dbu $y]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
}

set diodes 0
foreach tile $tiles {
    set west  [bbox_um $tile xMin]
    set south [bbox_um $tile yMin]
    foreach pin [$tile getITerms] {
        if {![$pin isInputSignal] || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        set port [[$pin getMTerm] getName]
        # the clock pin has its tap buffer right beside it
        if {$port eq "clk_acq"} continue
        lassign [iterm_centre $pin] x y
        set name diode_[$tile getName]_[string map {[ _ ] {}} $port]
        if {$x > $west + 1.0} {
            add_diode $name $net [expr {$x - $diode_width / 2.0}] [expr {$south - $tile_halo - $row_height}]
        } elseif {$tile eq [lindex $tiles 0]} {
            add_diode $name $net [expr {$west - $tile_halo - $diode_width}] $y
        } else {
            continue
        }
        incr diodes
    }
}

set load_diodes 0
foreach tile $tiles {
    foreach pin [$tile getITerms] {
        if {![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            add_diode diode_load_[incr load_diodes] $net [to_um [$box xMin]] [to_um [$box yMin]]
        }
    }
}
puts "route: $diodes diodes at tile inputs, $load_diodes at gates driven by tiles"

global_connect
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete -force $build/reports/route_congestion.rpt
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing

# The clock tree stage sets the SRAM taps on placement estimates, which left
# them 0.43 to 0.64 ns short of the advance once routed, and their A_DIN pins
# took 1,594 hold cells (run r23). So the taps are set again here, on the
# global routes, and once more on the extraction in the eco stage.
retap_srams $tiles
estimate_parasitics -global_routing
report_stage groute
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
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

# -----------------------------------------------------------------------------
# Fillers and detailed routing
# -----------------------------------------------------------------------------

# Plain fillers only: the decap cells break the Metal1 spacing rule (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/route_antenna.rpt

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage route
extract_level_parasitics
report_stage route
report_outline route
add_to_summary route "congested gcells" [congested_places $build/reports/route_congestion.rpt]
report_clock_plan route $tiles
