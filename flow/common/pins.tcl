# ============================================================================
# pins.tcl : pin lists and pin rows along an edge
# ============================================================================

# Port names that match a pattern, ordered by name and then by bit
proc ordered_ports {pattern} {
    set names [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
    lsort -command compare_ports $names
}

proc compare_ports {first second} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $first -> first_bus first_bit
    regexp {^(.*?)(?:\[(\d+)\])?$} $second -> second_bus second_bit
    set order [string compare $first_bus $second_bus]
    if {$order != 0} {
        return $order
    }
    expr {($first_bit eq "" ? -1 : $first_bit) - ($second_bit eq "" ? -1 : $second_bit)}
}

# Places ports at given offsets along an edge of the die, each on its
# layer's tracks. Offsets are in um along x for south and north, along y for
# west and east. One layer serves all pins, or a list gives one per pin.
proc place_pins_at {edge layers names offsets} {
    set die [[ord::get_db_block] getDieArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$die xMax]) / $unit}]
    set height [expr {double([$die yMax]) / $unit}]
    if {[llength $layers] == 1} {
        set layers [lrepeat [llength $names] $layers]
    }
    foreach name $names offset $offsets layer $layers {
        set pitch [expr {double([[[ord::get_db_tech] findLayer $layer] getPitch]) / $unit}]
        set offset [expr {round($offset / $pitch) * $pitch}]
        switch $edge {
            south { set location [list $offset 0] }
            north { set location [list $offset $height] }
            west  { set location [list 0 $offset] }
            east  { set location [list $width $offset] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

# Offsets for a row of pins, centred on middle, with the given pitch in um.
# The first offset is put on the track grid, so that the rest land on tracks
# too when the pitch is a whole number of tracks.
proc pin_row {count middle pitch grid} {
    set first [expr {$middle - ($count - 1) * $pitch / 2.0}]
    set first [expr {round($first / $grid) * $grid}]
    set offsets {}
    for {set index 0} {$index < $count} {incr index} {
        lappend offsets [expr {$first + $index * $pitch}]
    }
    return $offsets
}

# Spans along the edge (x for a vertical layer) taken by the supply straps
# of a layer, widened by a clearance in um
proc strap_spans {layer clearance} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend spans [list [expr {double([$box xMin]) / $unit - $clearance}] \
                                    [expr {double([$box xMax]) / $unit + $clearance}]]
            }
        }
    }
    return $spans
}

# Alternates pins between two layers, but keeps a pin off the second layer
# where that layer's straps would block it.
proc alternate_layers {offsets first second spans} {
    set layers {}
    set index 0
    foreach offset $offsets {
        set layer [expr {$index % 2 ? $second : $first}]
        foreach span $spans {
            if {$offset >= [lindex $span 0] && $offset <= [lindex $span 1]} {
                set layer $first
            }
        }
        lappend layers $layer
        incr index
    }
    return $layers
}
