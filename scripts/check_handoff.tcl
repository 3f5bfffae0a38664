# =============================================================================
# check_handoff.tcl : hand-off SDC read back on the hand-off netlist
# =============================================================================

source flow/common/setup.tcl
source scripts/hierarchy.tcl

set handoff $::env(HANDOFF)
set corner  $::env(TIMING_CORNER)
set result  $::env(READBACK_RESULT)
set start   [clock milliseconds]

# Drivers without parasitics, or with them only in part, of nets that
# something loads. A driver of an unloaded net, such as a tile output that
# nothing reads, has no wire to extract.
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set counts [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $text]
    if {[llength $counts] != 4} {
        error "the parasitic annotation report cannot be read"
    }
    set found {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_ports -quiet $name]
        if {![llength $driver]} {
            set driver [get_pins -quiet $name]
        }
        if {![llength $driver]} {
            error "the parasitic annotation report names $name, which is no pin"
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        if {[llength $loads] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == output"]]} {
            lappend found $name
        }
    }
    if {[llength $found]} {
        puts "readback: [llength $found] drivers of loaded nets without parasitics: [lrange $found 0 9]"
    }
    return [llength $found]
}

proc write_result {fields} {
    file mkdir [file dirname $::result]
    set handle [open $::result w]
    puts $handle [join [concat $fields [format %.0f [expr {([clock milliseconds] - $::start) / 1000.0}]]]]
    close $handle
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The cells and SRAMs of the corner as sign-off reads them, and at the top
# the tile's view from the hand-off, since the top's netlist holds the tiles
# as instances
set tile_views $handoff/trg_tile
foreach file [corner_libraries $corner] {
    read_liberty [need_file $file]
}
read_verilog [need_file $handoff/$level/$level.v]
link_design $level

# The tile's netlist only has to match its parasitics.
if {$level eq "trg_tile"} {
    read_spef [need_file $handoff/trg_tile/trg_tile_$corner.spef]
    write_result [list parasitics $corner [unannotated_drivers]]
    exit 0
}

# The constraints go before the parasitics: a port load set after them is
# timed without them until the parasitics are read again.
set mode $::env(SDC_MODE)
set sdc  $::env(READBACK_SDC)
read_sdc [need_file $sdc]
puts "readback: read $sdc"
if {[info exists ::env(READBACK_LOAD_ONLY)] && $::env(READBACK_LOAD_ONLY)} {
    write_result [list loaded $corner]
    exit 0
}

read_spef [need_file $handoff/trg_top/trg_top_$corner.spef]
set unannotated [unannotated_drivers]

# The checks that sign-off times besides setup and hold
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]

set paths [file rootname $result].paths
report_checks -path_delay max -group_path_count 3 > $paths
report_checks -path_delay min -group_path_count 3 >> $paths

write_result [list $mode $corner [format %.4f $setup] [format %.4f $hold] $unannotated]
puts [format "readback: %s %s setup %.3f ns hold %.3f ns" $mode $corner $setup $hold]
