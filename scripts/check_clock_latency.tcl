# =============================================================================
# check_clock_latency.tcl : clk_acq insertion and skew through the tiles
# =============================================================================

source flow/common/setup.tcl
source scripts/hierarchy.tcl

set corner $::env(TIMING_CORNER)
set start  [clock milliseconds]
set stage  [open_hierarchy flat $corner]
file mkdir $checks

# Limits of the specification, and the clock plan's design values
source flow/common/clock_plan.tcl
set limits [dict merge {
    port_insertion  5.1
    port_skew       0.8
    tile_insertion  2.7
    tile_skew       0.6
} $clock_plan]

# Ports that reach every register or none in functional mode
set quiet_ports {clk_acq rst_acq_n scan_en scan_mode}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

# Arrival of the rising clk_acq edge at a pin, midway between its early and
# late arrival, as the port budgets count it. OCV is budgeted on top of it.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\(clk_acq \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk_acq arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
         [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock pins of the rising-edge registers, clock gates left out, by instance
set register_clocks {}
foreach pin [all_registers -clock_pins -rise_clock clk_acq -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    dict set register_clocks [get_full_name $cell] $pin
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

# A tile's port registers are the first registers behind its input pins and
# the last ones before its output pins, through any logic between.
proc leaf_pins {net direction} {
    set found {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical]} continue
        if {[get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

proc trace_registers {net forward} {
    set found {}
    set seen {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach pin [leaf_pins $net [expr {$forward ? "input" : "output"}]] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[get_property $cell is_clock_gate]} continue
                if {[get_property $cell is_sequential]} {
                    lappend found $name
                    continue
                }
                foreach other [get_pins -of_objects $cell] {
                    if {[get_property $other direction] ne [expr {$forward ? "output" : "input"}]} continue
                    set other_net [get_nets -of_objects $other]
                    if {$other_net ne ""} {
                        lappend next $other_net
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc port_registers {tile} {
    set found {}
    foreach pin [get_pins $tile/*] {
        set port [get_property $pin name]
        if {$port in $::quiet_ports} continue
        set net [get_nets $tile/$port]
        lappend found {*}[trace_registers $net [expr {[get_property $pin direction] eq "input"}]]
    }
    lsort -unique $found
}

# The top's registers at a tile's ports: those that drive its inputs and
# those that its outputs reach, outside every tile. The reset synchronizer
# counts among them, since its output feeds the tile's reset pin.
proc top_port_registers {tile} {
    set found {}
    foreach pin [get_pins $tile/*] {
        set port [get_property $pin name]
        if {$port in {clk_acq scan_en scan_mode}} continue
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        foreach name [trace_registers $net [expr {[get_property $pin direction] ne "input"}]] {
            if {![string match u_tile* $name]} {
                lappend found $name
            }
        }
    }
    lsort -unique $found
}

# -----------------------------------------------------------------------------
# Measure
# -----------------------------------------------------------------------------

# A tile's clock pin is timed at the cells that it drives inside the tile.
set pin_arrivals {}
set port_arrivals {}
set tile_rows {}
set tile_port_deviation 0.0
set tile_port_mean 0.0
set top_port_offsets {}
set top_rows {}
foreach tile $tiles {
    set loads [leaf_pins [get_nets $tile/clk_acq] input]
    if {![llength $loads]} {
        error "the clock pin of $tile drives nothing"
    }
    set pin_arrival [tcl::mathfunc::min {*}[lmap load $loads {clock_arrival $load}]]
    lappend pin_arrivals $pin_arrival

    set own {}
    dict for {name pin} $register_clocks {
        if {[string match $tile/* $name]} {
            lappend own [expr {[clock_arrival $pin] - $pin_arrival}]
        }
    }
    if {![llength $own]} {
        error "$tile has no register on clk_acq"
    }

    set ports [port_registers $tile]
    if {![llength $ports]} {
        error "no port register was found in $tile"
    }
    set own_ports {}
    foreach name $ports {
        if {![dict exists $register_clocks $name]} {
            error "port register $name has no rising clk_acq clock"
        }
        set arrival [clock_arrival [dict get $register_clocks $name]]
        lappend port_arrivals $arrival
        lappend own_ports [expr {$arrival - $pin_arrival}]
    }
    lassign [spread $own_ports] port_low port_high port_mean
    set tile_port_mean [expr {max($tile_port_mean, $port_mean)}]
    set tile_port_deviation [expr {max($tile_port_deviation, $port_high - $port_mean, $port_mean - $port_low)}]
    lappend tile_rows [list $tile $pin_arrival [llength $own] {*}[spread $own] [llength $ports] $port_mean]

    # Top registers against the pin arrival plus the tile's port-register mean
    set target [expr {$pin_arrival + $port_mean}]
    set names [top_port_registers $tile]
    if {![llength $names]} {
        error "no register of the top was found at the ports of $tile"
    }
    set offsets {}
    foreach name $names {
        if {![dict exists $register_clocks $name]} {
            error "top register $name at $tile has no rising clk_acq clock"
        }
        set offset [expr {[clock_arrival [dict get $register_clocks $name]] - $target}]
        lappend offsets $offset
        lappend top_port_offsets [list $offset $name $tile]
    }
    lassign [spread $offsets] low high
    lappend top_rows [list $tile [llength $names] $target $low $high]
}

# -----------------------------------------------------------------------------
# Judge
# -----------------------------------------------------------------------------

set misses 0
set lines {}
lappend lines [format "%-24s %s" "top stage" $stage]
lappend lines [format "%-24s %s" "corner" $corner]
lappend lines ""
lappend lines "Tiles, ns from the root (pin) and from the tile's clock pin (registers):"
lappend lines [format "%-8s %8s %10s %10s %10s %10s %10s %10s" tile pin registers earliest latest mean "port regs" "port mean"]
foreach row $tile_rows {
    lassign $row tile pin_arrival count low high mean ports port_mean
    lappend lines [format "%-8s %8.3f %10d %10.3f %10.3f %10.3f %10d %10.3f" $tile $pin_arrival $count $low $high $mean $ports $port_mean]
}
lappend lines ""
lappend lines "Top registers at the tile ports, ns against the pin arrival plus the tile's port-register mean:"
lappend lines [format "%-8s %10s %10s %10s %10s" tile registers target earliest latest]
foreach row $top_rows {
    lassign $row tile count target low high
    lappend lines [format "%-8s %10d %10.3f %+10.3f %+10.3f" $tile $count $target $low $high]
}
set top_port_offsets [lsort -real -index 0 $top_port_offsets]
lappend lines "Earliest and latest top registers:"
foreach row [concat [lrange $top_port_offsets 0 2] [lrange $top_port_offsets end-2 end]] {
    lassign $row offset name tile
    lappend lines [format "  %+.3f ns  %s (%s)" $offset $name $tile]
}

proc judge {name value limit} {
    set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
    if {$value > $limit} {
        incr ::misses
    }
    format "%-40s %8.3f ns  limit %5.2f ns  %s" $name $value $limit $verdict
}

lassign [spread $port_arrivals] port_low port_high
lassign [spread $pin_arrivals] pin_low pin_high
set tile_insertion 0.0
set tile_skew 0.0
foreach row $tile_rows {
    lassign $row tile pin_arrival count low high
    set tile_insertion [expr {max($tile_insertion, $high)}]
    set tile_skew [expr {max($tile_skew, $high - $low)}]
}

lappend lines ""
lappend lines [judge "port registers, insertion from the root" $port_high [dict get $limits port_insertion]]
lappend lines [judge "port registers, skew over all tiles" [expr {$port_high - $port_low}] [dict get $limits port_skew]]
lappend lines [judge "tile registers, insertion from the pin" $tile_insertion [dict get $limits tile_insertion]]
lappend lines [judge "tile registers, skew within a tile" $tile_skew [dict get $limits tile_skew]]
lappend lines [judge "tile clock pins, insertion from the root" $pin_high [dict get $limits pin_insertion]]
lappend lines [judge "tile clock pins, spread" [expr {$pin_high - $pin_low}] [dict get $limits pin_spread]]
lappend lines [judge "tile port registers, mean from the pin" $tile_port_mean [dict get $limits tile_port_mean]]
lappend lines [judge "tile port registers, from their mean" $tile_port_deviation [dict get $limits tile_port]]
lappend lines [judge "top registers at tile ports, early" \
    [expr {-[lindex $top_port_offsets 0 0]}] [dict get $limits top_port_early]]
lappend lines [judge "top registers at tile ports, late" \
    [lindex $top_port_offsets end 0] [dict get $limits top_port_late]]

lappend lines ""
lappend lines [format "%-24s %s" "run time" [elapsed $start]]
lappend lines [format "%-24s %s" "result" [expr {$misses ? "FAIL ($misses misses)" : "PASS"}]]
set handle [open $checks/clock_latency_$corner.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$misses} {
    exit 1
}
