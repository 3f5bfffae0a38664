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
set stage [open_hierarchy $view $corner]
file mkdir $checks

set path_checks {setup max hold min}
set model_limit 0.100
set misses 0
set lines {}
lappend lines [format "%-24s %s" "top stage" $stage]
lappend lines [format "%-24s %s" "tile" $tile_build/final.v]
lappend lines [format "%-24s %s" "view" "$view, $corner corner"]

# -----------------------------------------------------------------------------
# Whole chip
# -----------------------------------------------------------------------------

# Paths that start or end at a top port are shown apart and not judged here:
# their budgets count from the mean clock arrival, which the flat view takes
# over the tiles' registers too, about 0.3 ns earlier than the top's own run,
# which judges them. The verdict is on register and SRAM paths, which cross
# the tile boundaries.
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
        set verdict [expr {[string trim $internal] eq "-" || $internal >= 0.0 ? "met" : "MISSED"}]
        if {$verdict eq "MISSED"} {
            incr misses
        }
        lappend lines [format "%-6s %9s ns %7.3f ns %9s ns %9s ns  %s" $check $internal \
            [sta::worst_slack -$delay] \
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

# Worst slack of the paths through each tile pin, and whether that path
# starts or ends at a top port. In the model an input pin ends its paths at
# the view's setup or hold arc, so paths are found to it.
proc pin_slack {pin view delay} {
    set how -through
    if {$view eq "model" && [get_property $pin direction] eq "input"} {
        set how -to
    }
    set ends [find_timing_paths $how $pin -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {none -}
    }
    set end [lindex $ends 0]
    set kind internal
    if {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]} {
        set kind port
    }
    list [format %.4f [expr {[$end slack] * 1e9}]] $kind
}

# The first line names what was timed, so that a table of another stage or
# corner is never compared.
set table $checks/boundary_${view}_$corner.txt
set handle [open $table w]
puts $handle [list stage $stage corner $corner]
set pin_count 0
foreach tile $tiles {
    set names [lsort -dictionary [lmap pin [get_pins $tile/*] {get_full_name $pin}]]
    foreach name $names {
        if {$name eq "$tile/clk_acq"} continue
        set pin [get_pins $name]
        foreach {check delay} $path_checks {
            puts $handle [list $name $check {*}[pin_slack $pin $view $delay]]
        }
        incr pin_count
    }
}
close $handle
lappend lines ""
lappend lines [format "%-24s %d pins of %d tiles" "boundary pins" $pin_count [llength $tiles]]

# -----------------------------------------------------------------------------
# Models against flat
# -----------------------------------------------------------------------------

proc read_table {path stage corner} {
    set handle [open [need_file $path]]
    gets $handle header
    if {$header ne [list stage $stage corner $corner]} {
        error "$path holds \"$header\", not stage $stage at the $corner corner"
    }
    set rows {}
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        if {[catch {llength $line} count] || $count != 4} {
            error "$path line $number cannot be read: $line"
        }
        lassign $line pin check slack kind
        if {$check ni {setup hold} || $kind ni {internal port -}
            || ($slack ne "none" && ![string is double -strict $slack])} {
            error "$path line $number cannot be read: $line"
        }
        dict set rows [list $pin $check] [list $slack $kind]
    }
    close $handle
    if {![dict size $rows]} {
        error "$path holds no pins"
    }
    return $rows
}

# A pin that one view times and the other does not is a miss as well, since
# the model then leaves out a check or adds one. Paths from or to a top port
# are left out: their budgets count from the mean clock arrival at the
# registers, which takes in the tiles' registers only in the flat view, so
# the two views constrain them differently.
if {$view eq "model"} {
    set flat  [read_table $checks/boundary_flat_$corner.txt $stage $corner]
    set model [read_table $table $stage $corner]
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
        error "the flat and model tables list different pins"
    }
    set details {}
    lappend lines ""
    lappend lines [format "%-6s %8s %8s %12s %8s" check compared "at ports" "largest gap" misses]
    foreach {check delay} $path_checks {
        set compared 0
        set at_ports 0
        set found 0
        set worst 0.0
        dict for {key flat_row} $flat {
            lassign $key pin pin_check
            if {$pin_check ne $check} continue
            lassign $flat_row flat_slack flat_kind
            lassign [dict get $model $key] model_slack model_kind
            if {$flat_slack eq "none" && $model_slack eq "none"} continue
            if {"port" in [list $flat_kind $model_kind]} {
                incr at_ports
                continue
            }
            incr compared
            if {$flat_slack eq "none" || $model_slack eq "none"} {
                incr found
                lappend details [format "%-40s %-5s flat %8s  model %8s  timed in one view only" \
                    $pin $check $flat_slack $model_slack]
                continue
            }
            set gap [expr {$model_slack - $flat_slack}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
            }
            if {abs($gap) > $model_limit} {
                incr found
                lappend details [format "%-40s %-5s flat %8.3f  model %8.3f  gap %+.3f" \
                    $pin $check $flat_slack $model_slack $gap]
            }
        }
        if {!$compared} {
            error "no boundary path was timed for $check"
        }
        incr misses $found
        lappend lines [format "%-6s %8d %8d %+12.3f %8d" $check $compared $at_ports $worst $found]
    }
    lappend lines ""
    lappend lines [format "limit: model slack within %.3f ns of flat slack" $model_limit]
    if {[llength $details]} {
        lappend lines ""
        lappend lines "misses, gap = model slack - flat slack (ns):"
        lappend lines {*}[lsort -dictionary $details]
    }
}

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
