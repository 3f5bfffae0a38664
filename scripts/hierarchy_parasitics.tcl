# =============================================================================
# hierarchy_parasitics.tcl : top parasitics for the flat checks
# =============================================================================

source flow/common/setup.tcl
source scripts/hierarchy.tcl

set stage [top_stage]
set spef [top_parasitics $stage]
if {$spef eq "$top_build/final.spef"} {
    puts "the finish stage's parasitics $spef are used"
    exit 0
}
set database [need_file $top_build/$stage.odb]

if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    puts "$spef is up to date"
    exit 0
}

# The nominal extraction, which the checks scale to each corner
read_db $database
read_libraries
file mkdir [file dirname $spef]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
need_file $spef
puts "wrote $spef from $database"
