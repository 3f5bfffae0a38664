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
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

file mkdir $build/views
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
