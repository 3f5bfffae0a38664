# =============================================================================
# procs.tcl : queries and edits of the holdoff ECO
# =============================================================================

# -----------------------------------------------------------------------------
# Queries on the routed top
# -----------------------------------------------------------------------------

# The flop of a register bit, by the register's name as the database holds
# it (brackets escaped) without the suffix that synthesis adds
proc register {name} {
    if {![info exists ::registers]} {
        set ::registers [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            set full [$inst getName]
            set cut [string first \$ $full]
            if {$cut > 0} {
                dict lappend ::registers [string range $full 0 [expr {$cut - 1}]] $inst
            }
        }
    }
    if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
        error "eco: no single flop named $name"
    }
    return [lindex [dict get $::registers $name] 0]
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on [$inst getName]/$pin"
    }
    return [$iterm getNet]
}

# Buffers and the delay cells of hold repair pass a signal on unchanged.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc is_sequential {inst} {
    expr {[$inst findITerm CLK] ne "NULL"}
}

# Logic inputs on a net and on the buffers that it drives; flops, clock
# gates, diodes and the tiles are left out.
proc logic_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_antenna* [$master getName]]} continue
        if {[is_sequential $inst]} continue
        if {[is_buffer $inst]} {
            lappend found {*}[logic_loads [pin_net $inst X]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

proc new_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    odb::dbNet_create $block $name
}

# The ECO's cells and the nets that it touched are kept as properties of
# the block, so that later stages find them.
proc eco_list {key} {
    set property [odb::dbStringProperty_find [ord::get_db_block] $key]
    if {$property eq "NULL"} {
        return {}
    }
    return [$property getValue]
}

proc eco_add {key names} {
    set block [ord::get_db_block]
    set all [lsort -unique [concat [eco_list $key] $names]]
    set property [odb::dbStringProperty_find $block $key]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block $key $all
    } else {
        $property setValue $all
    }
}

proc eco_insts {} {
    set block [ord::get_db_block]
    set found {}
    foreach name [eco_list eco_cells] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc touch {nets} {
    eco_add eco_nets [lmap net $nets {$net getName}]
}

# Moves a pin onto another net, and both nets count as touched.
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch [list $old]
    }
    $iterm disconnect
    $iterm connect $net
    touch [list $net]
}

# Names of every instance, to find those that a repair step adds
proc instance_names {} {
    lmap inst [[ord::get_db_block] getInsts] {$inst getName}
}

proc record_new_insts {before} {
    set known [dict create]
    foreach name $before {
        dict set known $name 1
    }
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]] && ![[$inst getMaster] isFiller]} {
            lappend added $inst
        }
    }
    eco_add eco_cells [lmap inst $added {$inst getName}]
    foreach inst $added {
        touch [inst_nets $inst]
    }
    return $added
}

proc inst_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# -----------------------------------------------------------------------------
# Placement of new cells
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it shares small nets
# with, and the mean is taken again so that cells among new cells settle.
proc initial_places {insts} {
    set new [dict create]
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set places [dict create]
    for {set round 0} {$round < $::eco_mean_rounds} {incr round} {
        foreach inst $insts {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach net [inst_nets $inst] {
                set iterms [$net getITerms]
                if {[llength $iterms] + [llength [$net getBTerms]] > $::eco_mean_net_pins} continue
                foreach iterm $iterms {
                    set other [$iterm getInst]
                    if {$other eq $inst} continue
                    if {[dict exists $new [$other getName]]} {
                        if {![dict exists $places [$other getName]]} continue
                        lassign [dict get $places [$other getName]] x y
                    } else {
                        lassign [iterm_xy $iterm] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count} {
                dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }

    # a cell that only shares large nets goes to the middle of the rest
    set xs [lmap place [dict values $places] {lindex $place 0}]
    set ys [lmap place [dict values $places] {lindex $place 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    foreach inst $insts {
        if {![dict exists $places [$inst getName]]} {
            dict set places [$inst getName] $middle
        }
        lassign [dict get $places [$inst getName]] x y
        set master [$inst getMaster]
        $inst setOrient R0
        $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
}

# Legal sites for the new cells, with every other cell held in place
proc place_new_cells {insts} {
    set new [dict create]
    foreach inst $insts {
        dict set new [$inst getName] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every cell and net that the ECO did not touch is held for the repair, and
# let go afterwards; what the database already held stays held.
proc hold_start {} {
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst [eco_insts] {
        dict set new [$inst getName] 1
    }
    set touched [dict create]
    foreach name [eco_list eco_nets] {
        dict set touched $name 1
    }
    set ::held {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend ::held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend ::held $net
        }
    }
}

proc release_start {} {
    foreach object $::held {
        $object setDoNotTouch 0
    }
    set ::held {}
}

# Places of the start cells when a stage opens, to prove at its end that no
# start cell moved, changed its cell or went away
proc start_places {} {
    set new [dict create]
    foreach inst [eco_insts] {
        dict set new [$inst getName] 1
    }
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $new [$inst getName]] || [[$inst getMaster] isFiller]} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc check_start_places {places} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend changed "$name moved"
        }
    }
    if {[llength $changed]} {
        error "eco: start cells changed: [lrange $changed 0 9]"
    }
    puts "eco: [dict size $places] start cells in place"
}
