# =============================================================================
# check_hierarchy_timing.tcl : flat timing and tile models against it
# =============================================================================

source flow/common/setup.tcl
source scripts/hierarchy.tcl

set view   $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set start  [clock milliseconds]

if {$view ni {flat model}} {
    error "TIMING_VIEW must be flat or model, not $view"
}

# Both views read one stand-alone SDC, whose port delays hold the mean clock
# arrival at the top's own registers. With the committed SDC the flat view
# would count that mean over the tiles' registers too, about 0.3 ns earlier,
# and every path through a top port would differ between the views.
set sdc   $::env(TIMING_SDC)
set stage [open_hierarchy $view $corner func $sdc]
file mkdir $checks

set path_checks {setup max hold min}
set misses 0
set lines {}
lappend lines [format "%-24s %s" "top stage" $stage]
lappend lines [format "%-24s %s" "tile" $tile_build/final.v]
lappend lines [format "%-24s %s" "view" "$view, $corner corner"]
lappend lines [format "%-24s %s" "constraints" $sdc]

# -----------------------------------------------------------------------------
# Whole chip
# -----------------------------------------------------------------------------

# Register and SRAM paths are shown apart from all paths, since those to and
# from the top's ports meet budgets and not another register of the block.
proc worst_of {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "      -"
    }
    format %8.3f [expr {[[lindex $ends 0] slack] * 1e9}]
}

if {$view eq "flat"} {
    set srams  [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    set starts [concat [all_registers -clock_pins] [get_pins -of_objects $srams -filter "lib_pin_name =~ *_CLK"]]
    set ends   [concat [all_registers -data_pins] [get_pins -of_objects $srams -filter "direction == input"]]
    lappend lines ""
    lappend lines [format "%-6s %12s %10s %12s %12s  %s" check "registers" "all" "from ports" "to ports" result]
    foreach {check delay} $path_checks {
        set internal [worst_of $delay -from $starts -to $ends]
        set all [sta::worst_slack -$delay]
        set verdict [expr {$all >= 0.0 ? "met" : "MISSED"}]
        if {$verdict eq "MISSED"} {
            incr misses
        }
        lappend lines [format "%-6s %9s ns %7.3f ns %9s ns %9s ns  %s" $check $internal $all \
            [worst_of $delay -from [all_inputs]] [worst_of $delay -to [all_outputs]] $verdict]
    }
    set paths $checks/flat_paths_$corner.rpt
    file delete $paths
    foreach {check delay} $path_checks {
        report_checks -path_delay $delay -group_path_count 3 >> $paths
    }
}

# -----------------------------------------------------------------------------
# Boundary paths
# -----------------------------------------------------------------------------

# Worst slack of the paths through each tile pin, whether that path starts or
# ends at a top port, and its start and end. In the model an input pin ends
# its paths at the view's setup or hold arc, so paths are found to it.
proc pin_path {pin view delay} {
    set how -through
    if {$view eq "model" && [get_property $pin direction] eq "input"} {
        set how -to
    }
    set ends [find_timing_paths $how $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {none - - -}
    }
    set end [lindex $ends 0]
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    set kind internal
    if {[get_property $from is_port] || [get_property $to is_port]} {
        set kind port
    }
    list [format %.4f [expr {[$end slack] * 1e9}]] $kind [get_full_name $from] [get_full_name $to]
}

# One tab-separated row a pin and check. The first line names what was
# timed, so that a table of another stage, corner or SDC is never compared.
set table $checks/boundary_${view}_$corner.tsv
set handle [open $table w]
puts $handle [join [list stage $stage corner $corner sdc $sdc] \t]
set pin_count 0
foreach tile $tiles {
    set names [lsort -dictionary [lmap pin [get_pins $tile/*] {get_full_name $pin}]]
    foreach name $names {
        if {$name eq "$tile/clk_acq"} continue
        set pin [get_pins $name]
        foreach {check delay} $path_checks {
            puts $handle [join [list $name $check {*}[pin_path $pin $view $delay]] \t]
        }
        incr pin_count
    }
}
close $handle
lappend lines ""
lappend lines [format "%-24s %d pins of %d tiles, %s" "boundary pins" $pin_count [llength $tiles] $table]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

lappend lines ""
lappend lines [format "%-24s %s" "run time" [elapsed $start]]
lappend lines [format "%-24s %s" "result" [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]]
set report $checks/hierarchy_timing_${view}_$corner.rpt
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$misses} {
    exit 1
}
