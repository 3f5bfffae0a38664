# =============================================================================
# handoff_sdc.tcl : stand-alone SDC of the top at one mode and corner
# =============================================================================

source flow/common/setup.tcl
source scripts/hierarchy.tcl
source scripts/standalone_sdc.tcl

set mode   $::env(SDC_MODE)
set corner $::env(TIMING_CORNER)
set target $::env(SDC_OUT)

# The routed top on the tile's timing views, as sign-off times it
set stage [open_hierarchy model $corner $mode]

# -----------------------------------------------------------------------------
# Mean clock arrivals
# -----------------------------------------------------------------------------

# Early and late arrival of the rising edge at the registers that the
# sign-off budget file counts: rising-edge registers that the edge reaches, with
# macros and clock gates left out.
proc arrival_means {clock} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f low high] != 2} {
            continue
        }
        set early [expr {$early + $low}]
        set late [expr {$late + $high}]
        incr count
    }
    if {!$count} {
        error "clock $clock reaches no register, so the tree is missing or stopped"
    }
    list [expr {$early / $count}] [expr {$late / $count}] $count
}

# The midpoint must be the budget file's own mean, or the registers differ.
set means {}
set parts {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [arrival_means $clock] early late count
    set mean [mean_clock_arrival $clock]
    if {abs(($early + $late) / 2.0 - $mean) > 0.001} {
        error [format "clock %s: mean of %d registers %.4f ns, the sign-off budget file's %.4f ns" \
            $clock $count [expr {($early + $late) / 2.0}] $mean]
    }
    dict set means $clock [list $early $late]
    lappend parts [format "%s %.3f to %.3f ns" $clock $early $late]
    puts [format "%s: %d registers, mean arrival %.4f ns, early %.4f ns, late %.4f ns" \
        $clock $count $mean $early $late]
}

# Note in place of the budget file
set text "At the $corner corner the mean arrival on the routed layout, early to\
    late with the derates above, is [join $parts { and }]. Every port delay\
    below includes it, so the delays count from the clock ports: the late\
    arrival moves -max delays and the early one -min delays."
set note {}
set line "#"
foreach word $text {
    if {[string length "$line $word"] > 77} {
        lappend note $line
        set line "#"
    }
    append line " $word"
}
lappend note $line

# -----------------------------------------------------------------------------
# Stand-alone constraints
# -----------------------------------------------------------------------------

file mkdir [file dirname $target]
set sources [standalone::write constraints/trg_top.$mode.sdc $target $corner $means $note]
if {$sources != 1} {
    error "constraints/trg_top.$mode.sdc sources the sign-off budget file $sources times, not once"
}
puts "wrote $target from stage $stage, [join $parts {, }]"
