# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

set scan_twin [dict create \
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Swaps every flop for its scan twin, keeping its name and connections, and
# ties the scan enables to the enable port. The twins have two more pins, so
# the instance is made anew rather than swapped in place.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twin $master]} continue
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $master]] ${name}__scan]
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set term [[$pin getMTerm] getName]
            $pin disconnect
            [$twin findITerm $term] connect $net
        }
        odb::dbInst_destroy $inst
        $twin rename $name
        [$twin findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops from west to east in columns of the given width (um), up one
# column and down the next, so that each link of the chain is short.
proc scan_order {flops column} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {int($column * $unit)}]
    set keyed {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        set band [expr {$x / $step}]
        set along [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $along $x $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    lmap entry $sorted {lindex $entry 3}
}

# Removes cells whose outputs drive nothing any more, such as the tie and
# buffer that held a scan output low before stitching.
proc remove_unloaded {net} {
    set driver {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        } else {
            return
        }
    }
    if {[llength [$net getBTerms]]} return
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inputs {}
    foreach pin [$driver getITerms] {
        set other [$pin getNet]
        if {$other ne "NULL" && [$pin isInputSignal]} {
            lappend inputs $other
        }
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            $pin disconnect
        }
    }
    odb::dbInst_destroy $driver
    foreach other $inputs {
        remove_unloaded $other
    }
}

# Joins the flops one after another from a net, in the order given, and
# returns the net of the last flop's output.
proc scan_thread {previous flops} {
    set block [ord::get_db_block]
    foreach inst $flops {
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
            $data disconnect
        }
        $data connect $previous
        set out [$inst findITerm Q]
        set previous [$out getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            $out connect $previous
        }
    }
    return $previous
}

# Joins the flops into a chain from the scan input port to the scan output
# port, in the order given.
proc scan_stitch {input output flops} {
    set block [ord::get_db_block]
    set previous [scan_thread [port_net $input] $flops]
    set port [$block findBTerm $output]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_unloaded $old
    }
    $port connect $previous
    puts "scan: $input to $output through [llength $flops] flops"
}

# A chain must not end on the first stage of a synchronizer, whose output may
# be metastable when the chain is read out. Such a flop is moved one place up.
proc scan_safe_end {flops patterns} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        set name [[lindex $flops $index] getName]
        set first_stage 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set first_stage 1
            }
        }
        if {!$first_stage} break
    }
    if {$index == $last} {
        return $flops
    }
    set keep [lindex $flops $index]
    concat [lreplace $flops $index $index] [list $keep]
}
