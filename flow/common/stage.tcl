# ============================================================================
# stage.tcl : opening, saving and reporting a flow stage
# ============================================================================

# Opens the netlist (input synth) or the database of an earlier stage.
proc open_stage {input} {
    if {$input eq "synth"} {
        read_lefs
        read_libraries
        read_verilog $::build/synth.v
        link_design $::level
    } else {
        read_db $::build/$input.odb
        read_libraries
    }
    read_constraints
    if {$input ne "synth"} {
        set_level_layers
    }
}

# Routing layers are kept by the session, not by the database. They need
# the tracks of the floorplan.
proc set_level_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
                       -clock $::min_clock_layer-$::max_routing_layer
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    write_verilog $::build/$stage.v
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc core_area {} {
    # The core box of an L also counts the notch, so the top keeps its
    # core's area with the block.
    set kept [odb::dbDoubleProperty_find [ord::get_db_block] core_area_um2]
    if {$kept ne "NULL"} {
        return [$kept getValue]
    }
    set core [[ord::get_db_block] getCoreArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$core dx]) * [$core dy] / $unit / $unit}
}

# Standard cells and their area, fillers left out, and the area of macros
proc cell_figures {} {
    set count 0
    set area 0.0
    set macros 0.0
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $size}]
        } elseif {![$master isFiller]} {
            incr count
            set area [expr {$area + $size}]
        }
    }
    list $count $area $macros
}

# One table of the stage's figures, and the worst paths of each scene
proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports

    # Utilization counts cells and macros over the core.
    lassign [cell_figures] count area macros
    set lines {}
    lappend lines [format "%-22s %s" "stage" $stage]
    lappend lines [format "%-22s %d" "cells" $count]
    lappend lines [format "%-22s %.0f um2" "cell area" $area]
    lappend lines [format "%-22s %.0f um2" "macro area" $macros]
    lappend lines [format "%-22s %.0f um2" "core area" [core_area]]
    lappend lines [format "%-22s %.1f %%" "utilization" [expr {100.0 * ($area + $macros) / [core_area]}]]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        lappend lines [format "%-22s %8.3f ns  TNS %9.3f ns" "setup $scene" \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene]]
        lappend lines [format "%-22s %8.3f ns  TNS %9.3f ns" "hold $scene" \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
    }

    set handle [open $reports/${stage}_summary.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]

    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        report_checks -scenes $scene -path_delay max -group_path_count 5 \
            -fields {slew capacitance fanout} > $reports/${stage}_setup_$scene.rpt
        report_checks -scenes $scene -path_delay min -group_path_count 5 \
            > $reports/${stage}_hold_$scene.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${stage}_electrical.rpt
}

# Places that a congestion report of the global router lists
proc congested_places {file} {
    if {![file exists $file]} {
        return 0
    }
    set handle [open $file]
    set count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    return $count
}

# A miss that signoff/pending lists, under a key of the project's own
proc pending_miss {key} {
    if {![file exists signoff/pending]} {
        return 0
    }
    set handle [open signoff/pending]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[lindex [split [string trim $line]] 0] eq $key} {
            return 1
        }
    }
    return 0
}

proc add_to_summary {stage name value} {
    set handle [open $::build/reports/${stage}_summary.rpt a]
    puts $handle [format "%-22s %s" $name $value]
    close $handle
}

# Insertion delay and spread of the clock at the registers, per scene, from
# the same arrivals that the port budgets count from
proc report_clock_tree {stage} {
    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set times {}
        dict for {corner pins} [::clock_arrival::sinks $name] {
            dict set times $corner [dict values $pins]
        }
        dict for {corner values} $times {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend lines [format "%-10s %-12s %6d registers  insertion %.3f to %.3f ns  mean %.3f ns  spread %.3f ns" \
                $name $corner [llength $values] $low $high $mean [expr {$high - $low}]]
        }
    }
    set handle [open $::build/reports/${stage}_clock.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    report_clock_skew >> $::build/reports/${stage}_clock.rpt
}
