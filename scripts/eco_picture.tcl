# ============================================================================
# eco_picture.tcl : placement picture with an ECO's cells marked
# ============================================================================

set ihp      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $ihp/sg13g2_sram/lef/$sram.lef
}
read_lef build/trg_tile/views/trg_tile.lef
read_def $build/final.def

# The picture spans the die at a fixed scale, so that the marks drawn on it
# afterwards land on their cells.
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [[ord::get_db_block] getDieArea]
set scale $::env(PICTURE_UM_PER_PIXEL)
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $unit}}]
set height [expr {int(round(([lindex $area 3] - [lindex $area 1]) / $scale))}]

set options {}
foreach {control value} {
    "Nets/Power"                 false
    "Nets/Ground"                false
    "Instances/Physical/*"       false
    "Misc/Instances/names"       false
    "Layers/Metal1"              false
    "Layers/Metal2"              false
    "Layers/Metal3"              false
    "Layers/Metal4"              false
    "Layers/Metal5"              false
    "Layers/TopMetal1"           false
} {
    lappend options -display_option [list $control $value]
}
save_image -area $area -resolution $scale {*}$options $build/reports/eco_placement.png

# Centres of the ECO's cells, in pixels from the picture's top left corner
set marks [open $build/reports/eco_marks.txt w]
set names [open $build/reports/eco_cells.txt]
foreach name [split [string trim [read $names]] \n] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_picture: no instance $name"
    }
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $unit - [lindex $area 0]) / $scale}]
    set y [expr {$height - (([$box yMin] + [$box yMax]) / 2.0 / $unit - [lindex $area 1]) / $scale}]
    puts $marks [format "%.1f %.1f" $x $y]
}
close $names
close $marks
