# =============================================================================
# standalone_sdc.tcl : committed SDC written out without outside files
# =============================================================================

# The committed constraints are run again in an interpreter of their own, in
# which every SDC command only writes itself out. Object queries come back as
# their own text, so the file keeps the committed queries. A budget that
# counts from at_mean_arrival gets the measured mean arrival of its clock
# added, and comments are copied where they stand.
namespace eval standalone {
    variable objects {}
    variable lines {}
    variable means {}
    variable budget_note {}
    variable budget_used 0
}

set standalone::queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
    all_clocks all_inputs all_outputs all_registers current_design
}

proc standalone::object {text} {
    variable objects
    set token ::standalone_object::[dict size $objects]
    dict set objects $token $text
    return $token
}

proc standalone::word {argument} {
    variable objects
    if {[dict exists $objects $argument]} {
        return [dict get $objects $argument]
    }
    list $argument
}

proc standalone::command_text {name arguments} {
    join [concat [list $name] [lmap argument $arguments {word $argument}]]
}

# Every command that the interpreter does not know lands here.
proc standalone::unknown {name args} {
    variable lines
    if {$name in $::standalone::queries} {
        return [object "\[[command_text $name $args]\]"]
    }
    if {$name in {set_input_delay set_output_delay}} {
        foreach one [port_delay $name $args] {
            lappend lines [command_text $name $one]
        }
        return
    }
    lappend lines [command_text $name $args]
    return
}

# The clock from at_mean_arrival is marked, so that the delay given with it
# can be moved by that clock's mean arrival.
proc standalone::at_mean_arrival {clock} {
    variable means
    if {![dict exists $means $clock]} {
        error "no mean arrival was measured for clock $clock"
    }
    list -clock ::standalone_mean::$clock
}

proc standalone::mean_clock_arrival {clock {corner ""}} {
    variable means
    if {![dict exists $means $clock]} {
        error "no mean arrival was measured for clock $clock"
    }
    lassign [dict get $means $clock] early late
    expr {($early + $late) / 2.0}
}

# A delay from the mean arrival is moved by the clock's mean arrival at the
# registers: an input delay that much later and an output delay that much
# shorter. The timer counts the register that the budget file names with the
# derates of the constraints, late for -max delays and early for -min ones,
# so the means are taken the same way. A delay for both sides is written once
# for each.
proc standalone::port_delay {name arguments} {
    variable means
    set clock {}
    set plain {}
    set delay_at -1
    set sides {}
    set expect_value 0
    foreach argument $arguments {
        if {$expect_value} {
            if {[string match ::standalone_mean::* $argument]} {
                set clock [string range $argument [string length ::standalone_mean::] end]
                set argument $clock
            }
            set expect_value 0
        } elseif {$argument in {-clock -reference_pin}} {
            set expect_value 1
        } elseif {$argument in {-max -min}} {
            lappend sides $argument
            continue
        } elseif {$delay_at < 0 && [string is double -strict $argument]} {
            set delay_at [llength $plain]
        }
        lappend plain $argument
    }
    if {$clock eq ""} {
        return [list $arguments]
    }
    if {$delay_at < 0} {
        error "$name from the mean arrival of $clock gives no delay"
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    lassign [dict get $means $clock] early late
    set delay [lindex $plain $delay_at]
    set written {}
    foreach side $sides {
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set moved [expr {$name eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        lappend written [lreplace $plain $delay_at $delay_at $side [format %.3f $moved]]
    }
    return $written
}

# Only the sign-off budget file may be sourced. It is replaced by a note of the
# mean arrivals that the delays below it include.
proc standalone::source {path} {
    variable lines
    variable budget_note
    variable budget_used
    if {![regexp {/opt/signoff/sdc\.tcl$} $path]} {
        error "the constraints source $path, which a stand-alone SDC cannot"
    }
    incr budget_used
    if {$budget_used == 1} {
        lappend lines {*}$budget_note
    }
    return
}

# -----------------------------------------------------------------------------
# Writer
# -----------------------------------------------------------------------------

# Commands of the committed file one at a time, with the comment and blank
# lines between them
proc standalone::statements {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set found {}
    set pending {}
    set first 0
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$pending eq ""} {
            set first $number
            set trimmed [string trim $line]
            if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
                lappend found [list $first text $line]
                continue
            }
            set pending $line
        } else {
            append pending \n $line
        }
        if {[info complete $pending\n]} {
            lappend found [list $first command $pending]
            set pending ""
        }
    }
    if {$pending ne ""} {
        error "$path line $first: the command never ends"
    }
    return $found
}

# Writes the stand-alone form of the committed constraints source to target.
# means gives the early and late mean arrival of each clock in ns, and note
# the comment that takes the place of the budget file.
proc standalone::write {source target corner means note} {
    variable objects {}
    variable lines {}
    variable budget_used 0
    variable budget_note $note
    set standalone::means $means

    set reader [interp create]
    $reader eval {set ::clock_tree_built 1}
    interp alias $reader unknown {} ::standalone::unknown
    interp alias $reader source {} ::standalone::source
    interp alias $reader at_mean_arrival {} ::standalone::at_mean_arrival
    interp alias $reader mean_clock_arrival {} ::standalone::mean_clock_arrival

    set banner 0
    foreach statement [statements $source] {
        lassign $statement number kind text
        if {$kind eq "text"} {
            # The banner names the target and its corner.
            if {$banner < 3 && [regexp {^# (=+|\S+ : (.*))$} $text -> rule description]} {
                incr banner
                if {$description ne ""} {
                    set text "# [file tail $target] : $description, $corner corner"
                }
            }
            lappend lines $text
            continue
        }
        if {[catch {$reader eval $text} message]} {
            interp delete $reader
            error "$source line $number: $message"
        }
    }
    interp delete $reader

    # Commands that write nothing leave their blank lines behind.
    set kept {}
    foreach line $lines {
        if {$line eq "" && [lindex $kept end] eq ""} continue
        lappend kept $line
    }
    while {[llength $kept] && [lindex $kept end] eq ""} {
        set kept [lrange $kept 0 end-1]
    }
    set handle [open $target w]
    puts $handle [join $kept \n]
    close $handle
    return $budget_used
}
