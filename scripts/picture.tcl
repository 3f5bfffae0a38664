# ============================================================================
# picture.tcl : layout picture of a stage from its DEF
# ============================================================================

set ihp      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set stage $::env(STAGE)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $ihp/sg13g2_sram/lef/$sram.lef
}
if {$::env(LEVEL) ne "trg_tile" && [file exists build/trg_tile/views/trg_tile.lef]} {
    read_lef build/trg_tile/views/trg_tile.lef
}
read_def $build/$stage.def

set options {}
foreach {control value} {
    "Nets/Power"                 false
    "Nets/Ground"                false
    "Instances/Physical/*"       false
    "Misc/Instances/names"       false
    "Layers/Metal5"              false
    "Layers/TopMetal1"           false
} {
    lappend options -display_option [list $control $value]
}
save_image -width 1400 {*}$options $build/reports/$stage.png
