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

# One corner is enough: the platform's wire values and extraction rules are
# the same at every corner.
set corners {slow}
read_db $database
read_libraries
source $platform/setRC.tcl

file mkdir [file dirname $spef]
if {$stage in {route finish final}} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    write_spef $spef
} else {
    estimate_parasitics -placement -spef_file $spef
}
need_file $spef
puts "wrote $spef from $database"
