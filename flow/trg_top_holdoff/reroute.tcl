# =============================================================================
# reroute.tcl : routing of the nets that the ECO touched
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top_holdoff/config.tcl
source flow/trg_top/procs.tcl
source flow/trg_top_holdoff/procs.tcl

set ::clock_tree_built 1
open_stage repair
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set start [start_places]

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------

foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A touched net loses its wires and is routed again whole; every other net
# keeps the wires of the start database, and the global router leaves it.
proc route_touched {names round} {
    set block [ord::get_db_block]
    set stripped 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr stripped
        }
    }
    puts "reroute: round $round, [llength $names] nets touched, $stripped had wires"

    file delete -force $::build/reports/reroute${round}_congestion.rpt
    global_route -congestion_report_file $::build/reports/reroute${round}_congestion.rpt -verbose
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $::build/reports/reroute${round}_drc.rpt -verbose 1
}

route_touched [eco_list eco_nets] 1
extract_parasitics -for_timing
report_stage reroute_first

# -----------------------------------------------------------------------------
# Hold repair on the routed extraction
# -----------------------------------------------------------------------------

# Placement estimates left hold 0.08 ns better than the routed extraction,
# so hold is repaired once more on the routed nets with a margin kept for
# sign-off's own extraction. The nets that the repair touches are routed
# again.
set touched_before [eco_list eco_nets]
set before [instance_names]
remove_fillers
hold_start
repair_timing -hold -hold_margin $eco_route_hold_margin {*}$eco_repair_limits
release_start
set added [record_new_insts $before]
puts "reroute: [llength $added] hold cells after routing"
initial_places $added
place_new_cells $added
set again {}
foreach name [eco_list eco_nets] {
    if {$name ni $touched_before} {
        lappend again $name
    }
}
foreach inst $added {
    lappend again {*}[lmap net [inst_nets $inst] {$net getName}]
}
route_touched [lsort -unique $again] 2
check_antennas -report_file $build/reports/reroute_antenna.rpt

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

check_start_places $start
save_stage reroute
extract_parasitics -for_timing
report_stage reroute
