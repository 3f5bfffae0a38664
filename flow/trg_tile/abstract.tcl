# ============================================================================
# abstract.tcl : LEF and one corner's timing view of the tile
# ============================================================================

# One corner a session: with several corners loaded, every view gets the
# slow corner's clock-to-output. The constraints leave out the driving
# cell here, since the model would count its delay into every arc.
source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_tile/config.tcl

set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
open_stage $::env(VIEW_SOURCE)
source tools/timing.tcl
extract_level_parasitics

file mkdir $build/views

# Port registers against the clock plan, before any view is written. Their
# mean from the clock pin goes to the top's clock tree, which delays the
# tile pins so that this mean meets the top's registers at the ports.
if {$corner eq "slow"} {
    source flow/common/clock_plan.tcl
    set arrivals {}
    dict for {pin arrival} [dict get [::clock_arrival::sinks clk_acq] func_slow] {
        dict set arrivals [get_full_name [$pin instance]] $arrival
    }
    set registers {}
    foreach port [get_ports *] {
        if {[get_name $port] in {clk_acq rst_acq_n scan_en scan_mode}} continue
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {[dict exists $arrivals $name]} {
                dict set registers $name [dict get $arrivals $name]
            }
        }
    }
    set values [dict values $registers]
    if {[llength $values] < 100} {
        error "abstract: only [llength $values] port registers were found"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set deviation [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
    puts [format "port registers: %d, mean %.3f ns from the pin, within %.3f ns of it" \
        [llength $values] $mean $deviation]
    if {$mean > [dict get $clock_plan tile_port_mean] || $deviation > [dict get $clock_plan tile_port]} {
        error [format "abstract: port registers at %.3f ns within %.3f ns miss the clock plan (%.2f and %.2f ns)" \
            $mean $deviation [dict get $clock_plan tile_port_mean] [dict get $clock_plan tile_port]]
    }
    set handle [open $build/views/trg_tile.clock w]
    puts $handle [format "port_register_mean %.4f" $mean]
    puts $handle [format "port_register_deviation %.4f" $deviation]
    puts $handle "port_registers [llength $values]"
    close $handle
}

write_timing_model -scene func_$corner -library_name trg_tile_$corner -cell_name trg_tile \
    $build/views/trg_tile_$corner.lib

# The outline, pins and blockages do not change with the corner. Metal1 to
# Metal4 are blocked over the whole tile, and Metal5 only at its straps, so
# that the top crosses the tile on Metal5 alone. The abstract writer blocks
# either every layer in use or none in full, so the full Metal5 blockage of
# the first form is replaced by the strap blockages of the second.
proc obstruction_lines {path layer} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set inside 0
    set found {}
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set inside 1
        } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
            set current $name
        } elseif {$inside && [string trim $line] eq "END"} {
            set inside 0
        } elseif {$inside && $current eq $layer} {
            lappend found $line
        }
    }
    return $found
}

# Scan chain lengths, against which the top balances its own chains
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set handle [open $build/views/trg_tile.chains w]
    foreach chain {0 1} {
        set length [odb::dbIntProperty_find $block scan_chain_$chain]
        if {$length eq "NULL"} {
            error "abstract: the layout holds no length of scan chain $chain"
        }
        puts $handle "$chain [$length getValue]"
    }
    close $handle
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/trg_tile.occupied.lef
    write_abstract_lef $build/views/trg_tile.shapes.lef
    set straps [obstruction_lines $build/views/trg_tile.shapes.lef Metal5]

    set handle [open $build/views/trg_tile.occupied.lef]
    set lines [split [read $handle] \n]
    close $handle
    set abstract {}
    set current {}
    set inside 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set inside 1
        } elseif {$inside && [string trim $line] eq "END"} {
            set inside 0
        } elseif {$inside && [regexp {^\s*LAYER (\S+) ;} $line -> current]} {
            lappend abstract $line
            if {$current eq "Metal5"} {
                lappend abstract {*}$straps
            }
            continue
        }
        if {!($inside && $current eq "Metal5")} {
            lappend abstract $line
        }
    }
    set handle [open $build/views/trg_tile.lef w]
    puts -nonewline $handle [join $abstract \n]
    close $handle
    file delete $build/views/trg_tile.occupied.lef $build/views/trg_tile.shapes.lef
}
