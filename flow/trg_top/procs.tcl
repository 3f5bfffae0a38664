# =============================================================================
# procs.tcl : trg_top procedures for macros, pins, scan and clocks
# =============================================================================

proc to_dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc bbox_um {inst side} {
    to_um [[$inst getBBox] $side]
}

proc sort_by_name {insts} {
    set pairs [lmap inst $insts {list [$inst getName] $inst}]
    lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc sram_width {master_name} {
    to_um [[[ord::get_db] findMaster $master_name] getWidth]
}

proc sram_height {master_name} {
    to_um [[[ord::get_db] findMaster $master_name] getHeight]
}

# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

# Places a macro with its lower left corner at x y, on the row and site grid.
proc place_macro_at {inst x y orient} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set site [$row getSite]
    set site_width [to_um [$site getWidth]]
    set row_height [to_um [$site getHeight]]
    set origin_y [to_um [[$row getBBox] yMin]]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$origin_y + round(($y - $origin_y) / $row_height) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc hard_blockage {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# Removes the rows that lie wholly inside a box
proc remove_rows {x0 y0 x1 y1} {
    set removed 0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[to_um [$box xMin]] >= $x0 && [to_um [$box xMax]] <= $x1 &&
            [to_um [$box yMin]] >= $y0 && [to_um [$box yMax]] <= $y1} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    return $removed
}

# Cuts the stretch from x0 to x1 out of every row that lies between y0 and y1
proc cut_row_stretch {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[to_um [$box yMin]] < $y0 || [to_um [$box yMax]] > $y1} continue
        if {[to_um [$box xMax]] <= $x0 || [to_um [$box xMin]] >= $x1} continue
        set site [$row getSite]
        set width [$site getWidth]
        set orient [$row getOrient]
        set name [$row getName]
        lassign [$row getOrigin] x y
        set end [$box xMax]
        set west_sites [expr {max(0, ([to_dbu $x0] - $x) / $width)}]
        set east_start [expr {$x + int(ceil(double([to_dbu $x1] - $x) / $width)) * $width}]
        set east_sites [expr {max(0, ($end - $east_start) / $width)}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $width
        }
        incr cut
    }
    return $cut
}

# Keep-out around a placed macro, given as left, bottom, right and top margins
proc halo {inst left bottom right top} {
    set box [$inst getBBox]
    set x0 [expr {[to_um [$box xMin]] - $left}]
    set y0 [expr {[to_um [$box yMin]] - $bottom}]
    set x1 [expr {[to_um [$box xMax]] + $right}]
    set y1 [expr {[to_um [$box yMax]] + $top}]
    hard_blockage $x0 $y0 $x1 $y1
}

# -----------------------------------------------------------------------------
# Finding macros by connection
# -----------------------------------------------------------------------------

# Tiles from west to east: a tile's broadcast inputs are driven by the tile
# before it, and the first tile's by other logic.
proc tiles_in_broadcast_order {master_name} {
    set tiles [instances_of $master_name]
    set before {}
    foreach tile $tiles {
        foreach iterm [$tile getITerms] {
            if {![string match bcast_in_* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [[$driver getInst] getMaster] eq [$tile getMaster]} {
                    dict set before $tile [$driver getInst]
                }
            }
        }
    }
    set order {}
    foreach tile $tiles {
        if {![dict exists $before $tile]} {
            lappend order $tile
        }
    }
    if {[llength $order] != 1} {
        error "cannot order the tiles by their broadcast chain"
    }
    while {[llength $order] < [llength $tiles]} {
        set next {}
        dict for {tile previous} $before {
            if {$previous eq [lindex $order end]} {
                lappend next $tile
            }
        }
        if {[llength $next] != 1} {
            error "the broadcast chain of the tiles breaks after [[lindex $order end] getName]"
        }
        lappend order $next
    }
    return $order
}

# The feeder of a tile is the module whose registers drive the tile's sample
# inputs; its SRAMs are those of the given master inside that module.
proc feeder_srams {tile master_name} {
    set votes {}
    foreach iterm [$tile getITerms] {
        if {![string match smp_data* [[$iterm getMTerm] getName]]} continue
        set module [driving_module [$iterm getNet]]
        if {$module ne ""} {
            dict incr votes $module
        }
    }
    if {![dict size $votes]} {
        error "no module drives the samples of tile [$tile getName]"
    }
    set module [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set srams {}
    foreach sram [instances_of $master_name] {
        if {[string first "$module." [$sram getName]] == 0} {
            lappend srams $sram
        }
    }
    sort_by_name $srams
}

# The first part of the hierarchical name of the register that drives a net,
# looking back through the buffers that repair adds.
proc driving_module {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {^([^.]+)\.} [$inst getName] -> module]} {
            return $module
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set net [$input getNet]
            }
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc iterm_y {iterm} {
    set box [$iterm getBBox]
    to_um [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places pins on an inner edge of the L (the notch), on the layers in turn.
# The shapes lie inside the core side of the edge and touch it.
proc place_inner_pins {edge at names first pitch layers} {
    set tech [ord::get_db_tech]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set tech_layer [$tech findLayer $layer]
        set width [to_um [$tech_layer getWidth]]
        set length [expr {max(0.8, [to_um [to_um [$tech_layer getArea]]] / $width)}]
        set offset [expr {$first + $index * $pitch}]
        if {$edge eq "west"} {
            set track [track_pitch $layer y]
            set offset [expr {round($offset / $track) * $track}]
            place_pin -pin_name $name -layer $layer -pin_size [list $length $width] \
                -location [list [expr {$at - $length / 2.0}] $offset]
        } else {
            set track [track_pitch $layer x]
            set offset [expr {round($offset / $track) * $track}]
            place_pin -pin_name $name -layer $layer -pin_size [list $width $length] \
                -location [list $offset [expr {$at + $length / 2.0}]]
        }
        incr index
    }
}

proc track_pitch {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        set pattern [$grid getGridPatternX 0]
    } else {
        set pattern [$grid getGridPatternY 0]
    }
    to_um [lindex $pattern 2]
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Scan flops clocked by a clock, which make up its chain
proc chain_flops {clock scan_masters} {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] getName] in $scan_masters} {
            lappend flops $inst
        }
    }
    return $flops
}

# Orders flops along rows of the given height (um), from the top row down,
# east to west in the first row and back in the next, so that each link of
# the chain is short and runs along the SRAM strips.
proc scan_rows {flops height} {
    set step [to_dbu $height]
    set keyed {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        set band [expr {-($y / $step)}]
        set along [expr {$band % 2 ? $x : -$x}]
        lappend keyed [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# A chain's flops above the feeders by columns from west to east, and those
# below by rows, as two lists
proc scan_halves {flops tile_bottom} {
    set upper {}
    set lower {}
    foreach inst $flops {
        if {[to_um [lindex [inst_centre $inst] 1]] >= $tile_bottom} {
            lappend upper $inst
        } else {
            lappend lower $inst
        }
    }
    list [scan_order $upper $::scan_column] [scan_rows $lower $::scan_row]
}

# Orders a chain's flops so that it crosses the tile row once: the upper
# half, then the lower.
proc scan_chain_order {flops tile_bottom} {
    concat {*}[scan_halves $flops $tile_bottom]
}

# Threads flops between the last tile's scan output and the chain's output
# port, once the chain has been joined through the tiles.
proc stitch_tail {chain tile flops} {
    if {![llength $flops]} return
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect [scan_thread [[$tile findITerm "scan_out\[$chain\]"] getNet] $flops]
    puts "scan: chain $chain takes [llength $flops] top flops after [$tile getName]"
}

# Scan chain lengths of the tile, as its views give them
proc tile_chain_lengths {path} {
    set lengths [dict create]
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^(\d+) (\d+)$} $line -> chain length]} {
            error "scan: unparsed line '$line' in $path"
        }
        dict set lengths $chain $length
    }
    close $handle
    return $lengths
}

# Threads a chain from its input port through the same chain of every tile,
# in broadcast order, to its output port.
proc stitch_tiles {chain tiles} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach tile $tiles {
        set input [$tile findITerm "scan_in\[$chain\]"]
        set old [$input getNet]
        if {$old ne $previous} {
            if {$old ne "NULL"} {
                $input disconnect
                remove_unloaded $old
            }
            $input connect $previous
        }
        set output [$tile findITerm "scan_out\[$chain\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$tile getName]_scan_out_$chain"]
            $output connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne $previous} {
        if {$old ne "NULL"} {
            $port disconnect
            remove_unloaded $old
        }
        $port connect $previous
    }
    puts "scan: chain $chain through [llength $tiles] tiles"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc row_area {} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [to_um [$box dx]] * [to_um [$box dy]]}]
    }
    return $area
}

# Utilization over the L-shaped core, with placed cells, SRAMs and tiles
proc report_outline {stage} {
    set block [ord::get_db_block]
    set core [[odb::dbDoubleProperty_find $block core_area_um2] getValue]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set die [$block getDieArea]
    set lines {}
    lappend lines [format "%-22s %.1f x %.1f um" "die box" [to_um [$die dx]] [to_um [$die dy]]]
    lappend lines [format "%-22s %.0f um2" "core (L)" $core]
    lappend lines [format "%-22s %d" "standard cells" $count]
    lappend lines [format "%-22s %.0f um2" "cell area" $cells]
    lappend lines [format "%-22s %.0f um2" "macro area" $macros]
    lappend lines [format "%-22s %.1f %%" "utilization" [expr {100.0 * ($cells + $macros) / $core}]]
    set handle [open $::build/reports/${stage}_outline.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}

# Where the worst paths of a scene start and end: inside the top's own
# units, at a tile's edge, at an SRAM or at a port.
proc report_path_places {stage scene count {check setup} {below 1e9}} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set lines [list [format "%8s  %-10s %-10s  %-44s %s" slack from to startpoint endpoint]]
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                      -slack_max $below -sort_by_slack -scenes $scene] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        lappend lines [format "%8.3f  %-10s %-10s  %-44s %s" [get_property $path slack] \
            [pin_place $start] [pin_place $end] [get_full_name $start] [get_full_name $end]]
    }
    set handle [open $::build/reports/${stage}_${check}_places_${scene}.rpt w]
    puts $handle [join $lines \n]
    close $handle
}

proc pin_place {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master getName] eq $::tile_master} {
        return tile
    }
    if {[$master isBlock]} {
        return sram
    }
    set name [$inst getName]
    if {[regexp {^([^.]+)\.} $name -> module]} {
        return $module
    }
    return top
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

proc bterm_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Inserts a clock buffer after a net's driver, or before the given loads, at
# a place in um, and returns its database instance.
proc clock_buffer {cell net loads location name} {
    if {[llength $loads]} {
        set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                      -buffer_name $name -net_name ${name}_net]
    } else {
        set inst [insert_buffer -buffer_cell $cell -net $net -location $location \
                      -buffer_name $name -net_name ${name}_net]
    }
    [ord::get_db_block] findInst [get_full_name $inst]
}

proc clock_cells_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Mean clock arrival at pins in the slow functional scene, midway between
# early and late
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene func_slow -digits 6 $pin]
        if {[regexp {\(clk_\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    expr {$count ? $total / $count : 0.0}
}

proc arrival_spread {pins} {
    set times {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene func_slow -digits 6 $pin]
        if {[regexp {\(clk_\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $times]} {
        return {0 0}
    }
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Clock pins of the top's own registers on a clock, optionally only those
# whose names start with a prefix
proc top_register_pins {clock {prefix ""}} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        if {$prefix ne "" && ![string match $prefix* [$inst getName]]} continue
        lappend pins $pin
    }
    return $pins
}

# Clock pins of the top's registers that drive or take a tile's signals
proc tile_port_register_pins {tiles} {
    set acq [top_register_pins clk_acq]
    set pins {}
    foreach tile $tiles {
        foreach iterm [$tile getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            if {$name eq "clk_acq" || [string match scan_* $name] || [string match rst_* $name]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[$inst findITerm SCD] ne "NULL"} {
                    set pin [get_pins "[$inst getName]/CLK"]
                    if {$pin in $acq} {
                        lappend pins $pin
                    }
                }
            }
        }
    }
    lsort -unique $pins
}

# Clock pins of the registers behind clock gates, through the tree's buffers
proc gated_register_pins {gate_master} {
    set pins {}
    foreach gate [instances_of $gate_master] {
        lappend pins {*}[gate_register_pins $gate]
    }
    return $pins
}

proc gate_register_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm SCD] ne "NULL"} {
                lappend pins [get_pins "[$inst getName]/CLK"]
            } elseif {![[$inst getMaster] isBlock]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

proc gate_input_pin {gate} {
    get_pins "[$gate getName]/CLK"
}

# The registers of the gate on a clock whose registers come latest
proc latest_gate_group {gate_master clock} {
    set latest {}
    set worst -1e9
    foreach gate [instances_of $gate_master] {
        if {[clock_of_pin [gate_input_pin $gate]] ne $clock} continue
        set pins [gate_register_pins $gate]
        if {![llength $pins]} continue
        set arrival [mean_arrival $pins]
        if {$arrival > $worst} {
            set worst $arrival
            set latest $pins
        }
    }
    return $latest
}

proc clock_of_pin {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 3 $pin]
    if {[regexp {\((clk_\w+) \^\)} $text -> clock]} {
        return $clock
    }
    return ""
}

# Delays each gate of a clock on its clock input, so that its registers reach
# the target: the cells are counted from each gap, rounded down, and the
# count is taken again until the gaps close.
proc delay_gates {gate_master clock target} {
    for {set round 0} {$round < $::clock_delay_rounds} {incr round} {
        set plan {}
        foreach gate [instances_of $gate_master] {
            set input [gate_input_pin $gate]
            if {[clock_of_pin $input] ne $clock} continue
            set pins [gate_register_pins $gate]
            if {![llength $pins]} continue
            set count [expr {int(($target - [mean_arrival $pins]) / $::clock_delay_step)}]
            if {$count > 0} {
                lappend plan $input $count
            }
        }
        if {![llength $plan]} break
        foreach {input count} $plan {
            set box [[sta::sta_to_db_inst [$input instance]] getBBox]
            set location [list [to_um [$box xMin]] [to_um [$box yMin]]]
            for {set index 0} {$index < $count} {incr index} {
                clock_buffer $::clock_delay_cell {} [list $input] $location ${clock}_delay
            }
        }
        estimate_parasitics -placement
    }
}

# Delays a branch by buffers put in front of its input pin until the mean
# arrival at the reference pins reaches the target, within half a step.
proc delay_branch {input target reference} {
    if {![llength $reference]} return
    set box [[sta::sta_to_db_inst [$input instance]] getBBox]
    set location [list [to_um [$box xMin]] [to_um [$box yMin]]]
    for {set round 0} {$round < $::clock_delay_rounds} {incr round} {
        set gap [expr {$target - [mean_arrival $reference]}]
        set count [expr {int($gap / $::clock_delay_step)}]
        if {$count <= 0} break
        for {set index 0} {$index < $count} {incr index} {
            clock_buffer $::clock_delay_cell {} [list $input] $location [clock_of_pin $input]_delay
        }
        estimate_parasitics -placement
    }
    puts [format "clock branch at %s: %.3f ns short of its target" [get_full_name $input] \
        [expr {$target - [mean_arrival $reference]}]]
}

# Buffers of the tree below a root buffer, with their places (um) and the
# arrival at their outputs: {inst x y arrival} for each
proc clock_tree_drivers {root_name} {
    set root [[ord::get_db_block] findInst [lindex [lmap inst [clock_cells_named $root_name] {$inst getName}] 0]]
    set output [$root findITerm X]
    lassign [iterm_centre $output] x y
    set found [list [list $root $x $y [mean_arrival [list [get_pins "[$root getName]/X"]]]]]
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [$inst findITerm X]
            lassign [iterm_centre $output] x y
            lappend found [list $inst $x $y [mean_arrival [list [get_pins "[$inst getName]/X"]]]]
            lappend nets [$output getNet]
        }
    }
    return $found
}

# Moves a tap buffer's input to the tree buffer that best meets the target
# arrival at the tap's loads, counting each 100 um of distance as the given
# time. The few best candidates are tried in place and the closest is kept.
proc tap_tree {buffer target drivers} {
    set input [$buffer findITerm A]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins "[$buffer getName]/X"]] -filter "direction == input"]
    set best ""
    set best_gap 1e9
    foreach candidate [lrange [rank_tap_nets $buffer $target $drivers] 0 [expr {$::tap_candidates - 1}]] {
        set net [lindex $candidate 1]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set gap [expr {abs([mean_arrival $loads] - $target)}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best ne ""} {
        $input disconnect
        $input connect $best
    }
}

# Tree nets that could feed a tap buffer, best first: {cost net} each, the
# cost being the distance of the tap's loads from the target arrival plus
# the wire to the net's driver. A net at the fanout limit is left out,
# unless it is the one that feeds the tap now.
proc rank_tap_nets {buffer target drivers {current ""}} {
    set input [$buffer findITerm A]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins "[$buffer getName]/X"]] -filter "direction == input"]
    set own [expr {[mean_arrival $loads] - [mean_arrival [list [get_pins "[$buffer getName]/A"]]]}]
    lassign [iterm_centre $input] x y
    set ranked {}
    foreach driver $drivers {
        lassign $driver inst dx dy arrival
        set net [[$inst findITerm X] getNet]
        if {$net ne $current && [load_count $net] >= $::clock_fanout_limit} continue
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        lappend ranked [list [expr {abs($arrival + $own - $target) + $::tap_distance_cost * $distance / 100.0}] $net]
    }
    lsort -real -index 0 $ranked
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Arrivals along the clock plan: tile pins, tile port registers on both
# sides, SRAM taps against their feeders, and the top's registers
proc report_clock_plan {stage tiles} {
    set tile_pins [lmap tile $tiles {get_pins [$tile getName]/clk_acq}]
    lassign [arrival_spread $tile_pins] earliest latest
    set lines {}
    lappend lines [format "%-34s %7.3f to %7.3f ns, spread %.3f" "tile clock pins" $earliest $latest [expr {$latest - $earliest}]]
    set inside [expr {[mean_arrival $tile_pins] + $::tile_internal_latency}]
    lappend lines [format "%-34s %7.3f ns (pins + %.3f)" "tile port registers, mean" $inside $::tile_internal_latency]
    set ports [tile_port_register_pins $tiles]
    lassign [arrival_spread $ports] earliest latest
    lappend lines [format "%-34s %7.3f to %7.3f ns, mean %.3f" "top registers at tile ports" $earliest $latest [mean_arrival $ports]]
    set index 0
    foreach tile $tiles {
        set srams [lmap sram [feeder_srams $tile $::feeder_master] {get_pins [$sram getName]/A_CLK}]
        set registers [top_register_pins clk_acq u_feeder$index.]
        lappend lines [format "%-34s %7.3f ns, registers %.3f ns, ahead %.3f" "feeder $index SRAM clocks" \
            [mean_arrival $srams] [mean_arrival $registers] [expr {[mean_arrival $registers] - [mean_arrival $srams]}]]
        incr index
    }
    foreach clock {clk_acq clk_reg} {
        lassign [arrival_spread [top_register_pins $clock]] earliest latest
        lappend lines [format "%-34s %7.3f to %7.3f ns" "$clock top registers" $earliest $latest]
    }
    set handle [open $::build/reports/${stage}_clock.rpt w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
}

# Cells of the modules whose flip-flops match the patterns. Every flip-flop
# is marked by its module, and each logic cell takes the mark of the
# flip-flops that reach it first through nets of low fanout, so that the
# logic between a module's registers goes with them.
proc module_cluster {patterns fanout_limit} {
    set block [ord::get_db_block]
    set mark [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCE] eq "NULL"} continue
        set name [$inst getName]
        set inside 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set inside 1
                break
            }
        }
        dict set mark $name $inside
        lappend frontier $inst
    }
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set inside [dict get $mark [$inst getName]]
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > $fanout_limit} continue
                foreach other $pins {
                    set cell [$other getInst]
                    set name [$cell getName]
                    if {[dict exists $mark $name] || [[$cell getMaster] isBlock]} continue
                    dict set mark $name $inside
                    lappend next $cell
                }
            }
        }
        set frontier $next
    }
    set members {}
    dict for {name inside} $mark {
        if {$inside} {
            lappend members [$block findInst $name]
        }
    }
    return $members
}

# Tie cells of one kind that feed pins of one macro are shared by up to
# fanout_limit neighbouring pins, in the order of the pins along the macro's
# edge. The tie kept is the one nearest the middle of its group.
proc share_macro_ties {tie_master fanout_limit} {
    set block [ord::get_db_block]
    set removed 0
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set tied {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
            foreach other [$net getITerms] {
                if {[[[$other getInst] getMaster] getName] eq $tie_master} {
                    lassign [iterm_centre $iterm] x y
                    lappend tied [list [expr {$x + $y}] $iterm [$other getInst]]
                }
            }
        }
        set tied [lsort -real -index 0 $tied]
        for {set first 0} {$first < [llength $tied]} {incr first $fanout_limit} {
            set group [lrange $tied $first [expr {$first + $fanout_limit - 1}]]
            set kept [lindex $group [expr {[llength $group] / 2}] 2]
            set kept_net [[$kept findITerm [tie_output $kept]] getNet]
            foreach member $group {
                lassign $member position iterm tie
                if {$tie eq $kept} continue
                set net [$iterm getNet]
                $iterm disconnect
                $iterm connect $kept_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    puts "share_macro_ties: $removed $tie_master cells removed"
}

proc tie_output {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    error "no output on [$inst getName]"
}

# Moves each SRAM tap to the tree buffer whose arrival, plus the tap's own
# delay, comes nearest to the SRAM advance ahead of its registers on the
# parasitics in hand, ranked as tap_tree ranks them.
proc retap_srams {tiles} {
    set block [ord::get_db_block]
    set drivers [clock_tree_drivers clk_acq_registers]
    set taps {}
    set index 0
    foreach tile $tiles {
        lappend taps clk_acq_feeder$index u_feeder$index.
        incr index
    }
    lappend taps clk_acq_log u_log.
    set tap_nets {}
    foreach net [$block getNets] {
        if {[regexp {^(clk_acq_(feeder\d|log))_net} [$net getName] -> tap]} {
            dict set tap_nets $tap $net
        }
    }
    foreach {tap prefix} $taps {
        if {![dict exists $tap_nets $tap]} {
            error "retap_srams: no net of the tap $tap"
        }
        set buffer ""
        foreach iterm [[dict get $tap_nets $tap] getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            error "retap_srams: the net of the tap $tap has no driver"
        }
        set name [$buffer getName]
        set target [expr {[mean_arrival [top_register_pins clk_acq $prefix]] - $::sram_advance}]
        set input [$buffer findITerm A]
        set current [$input getNet]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
        set best $current
        set ranked [rank_tap_nets $buffer $target $drivers $current]
        if {[llength $ranked]} {
            set best [lindex $ranked 0 1]
        }
        set before [expr {[mean_arrival $loads] - $target}]
        if {$best ne $current} {
            # The hand-built clock cells are kept from repair, so the tap is
            # freed for the move alone.
            $buffer setDoNotTouch 0
            $input disconnect
            $input connect $best
            $buffer setDoNotTouch 1
        }
        puts [format "retap_srams: %s %.3f ns from its target, moved to %s" $name $before [$best getName]]
    }
}
