# =============================================================================
# hierarchy.tcl : flat and tile-model timing sessions of the top
# =============================================================================

# The top is the level of the session (BUILD). TILE_BUILD may name another
# hardened tile than the flow's.
set top_build  $build
set tile_build build/trg_tile
if {[info exists ::env(TILE_BUILD)] && $::env(TILE_BUILD) ne ""} {
    set tile_build $::env(TILE_BUILD)
}
set checks     $top_build/checks
set tiles      {u_tile0 u_tile1 u_tile2 u_tile3}

# Routed stages of the top, latest first
set top_stages {final finish route}

proc need_file {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
    return $path
}

# The stage named by STAGE, or else the latest one with a netlist
proc top_stage {} {
    if {[info exists ::env(STAGE)] && $::env(STAGE) ne ""} {
        set stage $::env(STAGE)
        if {$stage ni $::top_stages} {
            error "stage $stage of the top is not routed, so it cannot be timed (stages: $::top_stages)"
        }
        need_file $::top_build/$stage.v
        return $stage
    }
    foreach stage $::top_stages {
        if {[file exists $::top_build/$stage.v]} {
            return $stage
        }
    }
    error "the top has no netlist of the stages $::top_stages"
}

# The finish stage writes the routed top's parasitics. Any other stage gets
# them from scripts/hierarchy_parasitics.tcl, next to the checks.
# TIMING_PARASITICS names another file, such as a sign-off corner's.
proc top_parasitics {stage} {
    if {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) ne ""} {
        return $::env(TIMING_PARASITICS)
    }
    if {$stage in {final finish} && [file exists $::top_build/final.spef]} {
        return $::top_build/final.spef
    }
    return $::checks/$stage.spef
}

# Nominal parasitics are read at a corner with the corner's capacitance
# scale in the SPEF header, as sign-off and the flow read them. The scales
# come from the flow's fitted values, read without their commands.
proc extraction_scales {} {
    set reader [interp create]
    $reader eval {
        proc set_layer_rc {args} {}
        proc set_wire_rc {args} {}
        set ::scenes {}
    }
    set handle [open flow/common/parasitics.tcl]
    $reader eval [read $handle]
    close $handle
    set scales [$reader eval {set ::extraction_scale}]
    interp delete $reader
    return $scales
}

proc corner_spef {nominal corner} {
    set handle [open $nominal]
    set text [read $handle]
    close $handle
    file mkdir $::checks
    set scaled $::checks/[file rootname [file tail $nominal]]_[file tail [file dirname $nominal]]_$corner.spef
    write_corner_spef $text $nominal [dict get [extraction_scales] $corner] $scaled
    return $scaled
}

# Libraries of one corner: cells and SRAMs, and the tile's timing view when
# the tile is a model
proc hierarchy_libraries {corner view} {
    set files [lsearch -all -inline -not [corner_libraries $corner] */trg_tile_*]
    if {$view eq "model"} {
        lappend files $::tile_build/views/trg_tile_$corner.lib
    }
    foreach file $files {
        need_file $file
    }
    return $files
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

# Links the top in one of two views and times it in one mode at one corner,
# with the committed constraints of the mode or the SDC given. In the flat
# view every tile is its routed netlist with its own parasitics below its
# instance, and in the model view it is the Liberty view. No LEF is read, so
# the design is linked for timing alone.
#
# The router's timer, linking a netlist with the libraries of several
# corners, times only the corner read first correctly: in a slow-then-fast
# session the clock reached a tile register at 0.27 ns at the fast corner,
# against 0.38 ns in a fast session alone. Every corner therefore gets a
# session of its own.
proc open_hierarchy {view corner {mode func} {sdc ""}} {
    set stage [top_stage]
    set top_spef [need_file [top_parasitics $stage]]

    set libraries [hierarchy_libraries $corner $view]
    foreach file $libraries {
        read_liberty $file
    }

    if {$view eq "flat"} {
        read_verilog [need_file $::tile_build/final.v]
    }
    read_verilog $::top_build/$stage.v
    if {$view eq "flat"} {
        link_design -hier trg_top
    } else {
        link_design trg_top
    }
    source tools/timing.tcl

    if {[info exists ::env(TIMING_PARASITICS)] && $::env(TIMING_PARASITICS) ne ""} {
        read_spef $top_spef
    } else {
        read_spef [corner_spef $top_spef $corner]
    }
    if {$view eq "flat"} {
        set tile_spef [corner_spef [need_file $::tile_build/final.spef] $corner]
        foreach tile $::tiles {
            read_spef -path $tile $tile_spef
        }
    }

    # The mode first, then its scene, as the flow sets them up
    if {$sdc eq ""} {
        set sdc constraints/trg_top.$mode.sdc
    }
    set ::clock_tree_built 1
    read_sdc -mode $mode [need_file $sdc]
    define_scene ${mode}_$corner -mode $mode -liberty $libraries

    puts "timing the top at stage $stage, $view, $mode mode, $corner corner, parasitics $top_spef, constraints $sdc"
    return $stage
}

proc elapsed {start} {
    format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]
}
