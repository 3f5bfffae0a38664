# ============================================================================
# setup.tcl : libraries, modes, corners, parasitics and tracks
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD)
set ihp      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The platform's LEFs, which sign-off reads too: the kit's own technology LEF
# names the TopVia1 rule differently, so a grid built from it can't be read.
set tech_lef  $platform/lef/sg13g2_tech.lef
set cell_lef  $platform/lef/sg13g2_stdcell.lef
set srams     {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
# The tile holds no SRAM.
if {$level eq "trg_tile"} {
    set srams {}
}
set tile_views build/trg_tile/views

# Liberty names of each corner
set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

# A view session times one corner in functional mode only.
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
    set modes   {func}
} else {
    set corners {slow fast}
    set modes   {func shift}
}

# The hardened tile is a block of every other level, once its views exist.
proc uses_tile_views {} {
    expr {$::level ne "trg_tile" && [file exists $::tile_views/trg_tile.lef]}
}

proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach sram $::srams {
        read_lef $::ihp/sg13g2_sram/lef/$sram.lef
    }
    if {[uses_tile_views]} {
        read_lef $::tile_views/trg_tile.lef
    }
}

# The platform's copy of a kit Liberty file where it has one, as sign-off
# reads them. The copies differ from the kit's (standard cells 0.1.3 against
# 0.1.4), and with the kit's files the flow read hold at the fast corner up
# to 80 ps better than sign-off (run r10).
proc liberty_file {kit_path} {
    set copy $::platform/lib/[file tail $kit_path]
    if {[file exists $copy]} {
        return $copy
    }
    return $kit_path
}

# Liberty files of one corner, standard cells first
proc corner_libraries {corner} {
    set files [list [liberty_file $::ihp/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $::cell_corner $corner].lib]]
    foreach sram $::srams {
        lappend files [liberty_file $::ihp/sg13g2_sram/lib/${sram}_[dict get $::sram_corner $corner].lib]
    }
    if {[uses_tile_views]} {
        lappend files $::tile_views/trg_tile_$corner.lib
    }
    return $files
}

proc read_libraries {} {
    foreach corner $::corners {
        foreach file [corner_libraries $corner] {
            read_liberty $file
        }
    }
}

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

# Each mode reads its own committed constraints, and each mode and corner is
# a scene, so that repair sees functional and shift paths at both corners.
proc read_constraints {} {
    foreach mode $::modes {
        read_sdc -mode $mode constraints/$::level.$mode.sdc
        foreach corner $::corners {
            if {"${mode}_$corner" ni $::scenes} {
                define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
                lappend ::scenes ${mode}_$corner
            }
        }
    }
    source flow/common/parasitics.tcl
}
set scenes {}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The routed metal is extracted at the nominal corner and read back at each
# scene with its corner's capacitance scale in the SPEF header, as sign-off
# scales its own extraction. Extraction hands estimates over to the rules,
# so the fitted values are set again for the nets that later steps change.
proc extract_level_parasitics {} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    source flow/common/parasitics.tcl
    set folder $::build/extraction
    file mkdir $folder
    write_spef $folder/nominal.spef
    set handle [open $folder/nominal.spef]
    set text [read $handle]
    close $handle
    set written {}
    foreach scene $::scenes {
        set corner [lindex [split $scene _] end]
        if {$corner ni $written} {
            write_corner_spef $text $folder/nominal.spef [dict get $::extraction_scale $corner] $folder/$corner.spef
            lappend written $corner
        }
        read_spef -corner $scene $folder/$corner.spef
    }
}

# Writes a corner's copy of a nominal SPEF, given as its text, with the
# corner's capacitance scale in place of the unit
proc write_corner_spef {text nominal scale path} {
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$nominal is not a nominal extraction: it has no *C_UNIT 1 PF line"
    }
    set handle [open $path w]
    puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $handle
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# The platform's tracks miss the cell grid. These follow the sites (0.48 um)
# and rows (3.78 um = 9 x 0.42 um).
proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}
