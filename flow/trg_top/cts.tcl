# =============================================================================
# cts.tcl : trg_top clock trees, balance and repair
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top/config.tcl
source flow/trg_top/procs.tcl

open_stage place
estimate_parasitics -placement

set tiles [tiles_in_broadcast_order $tile_master]

# -----------------------------------------------------------------------------
# Root
# -----------------------------------------------------------------------------

# clk_acq enters at the notch corner. Its root buffer there drives the
# H-tree to the tiles, the clock gates' tree and the register tree; the SRAM
# taps later hang on the register tree.
set port_xy [bterm_centre clk_acq]
set root [clock_buffer $clock_root_cell [get_nets -of_objects [get_ports clk_acq]] {} $port_xy clk_acq_root]

# -----------------------------------------------------------------------------
# H-tree to the tiles
# -----------------------------------------------------------------------------

# The trunk runs up the column between feeders 1 and 2 and along the strip
# under the tile row, then splits twice to the clock pins at the centres of
# the tiles' south edges, so that every tile sees the same wire and cells.
set tile_pins [lmap tile $tiles {get_pins [$tile getName]/clk_acq}]
set tile_xs [lmap tile $tiles {lindex [iterm_centre [$tile findITerm clk_acq]] 0}]
set trunk_y [expr {[bbox_um [lindex $tiles 0] yMin] - $trunk_below_tiles}]
set middle_x [expr {([lindex $tile_xs 1] + [lindex $tile_xs 2]) / 2.0}]

set trunk [clock_buffer $clock_trunk_cell {} $tile_pins [list $middle_x $trunk_y] clk_acq_tiles]
foreach pair {{0 1} {2 3}} side {west east} {
    lassign $pair first second
    set x [expr {([lindex $tile_xs $first] + [lindex $tile_xs $second]) / 2.0}]
    clock_buffer $clock_trunk_cell {} [lmap index $pair {lindex $tile_pins $index}] \
        [list $x $trunk_y] clk_acq_tiles_$side
}
foreach pin $tile_pins x $tile_xs index {0 1 2 3} {
    clock_buffer $clock_trunk_cell {} [list $pin] [list $x $trunk_y] clk_acq_tile$index
}

# -----------------------------------------------------------------------------
# SRAM taps
# -----------------------------------------------------------------------------

# Each feeder's SRAMs hang on a buffer of their own at the middle of the
# stack, and the log's write ports on one between them. Where the buffers
# take their clock is settled once the register tree stands. A port's BIST
# clock shares its tap, so the BIST inputs get the same hold budget.
set sram_buffers {}
set index 0
foreach tile $tiles {
    set srams [feeder_srams $tile $feeder_master]
    set pins [concat {*}[lmap sram $srams {get_pins [$sram getName]/A*CLK}]]
    set x [expr {([bbox_um [lindex $srams 0] xMin] + [bbox_um [lindex $srams 0] xMax]) / 2.0}]
    set y [expr {([bbox_um [lindex $srams 0] yMin] + [bbox_um [lindex $srams end] yMax]) / 2.0}]
    lappend sram_buffers [clock_buffer $clock_tap_cell {} $pins [list $x $y] clk_acq_feeder$index]
    incr index
}
set srams [sort_by_name [instances_of $log_master]]
set pins [concat {*}[lmap sram $srams {get_pins [$sram getName]/A*CLK}]]
set x [expr {[bbox_um [lindex $srams 0] xMax] + $log_gap / 2.0}]
set y [bbox_um [lindex $srams 0] yMax]
lappend sram_buffers [clock_buffer $clock_tap_cell {} $pins [list $x $y] clk_acq_log]

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------

# On each clock the clock gates and the free registers get a tree behind a
# buffer of their own at the clock port, so that the balance step below can
# delay them apart.
set branches {}
set tree_nets {}
foreach clock {clk_acq clk_reg} {
    if {$clock eq "clk_acq"} {
        set net [get_nets -of_objects [get_pins [$root getName]/X]]
    } else {
        set net [get_nets -of_objects [get_ports $clock]]
    }
    set gate_pins {}
    set register_pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[string match clk_acq_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            lappend gate_pins $pin
        } else {
            lappend register_pins $pin
        }
    }
    set xy [bterm_centre $clock]
    set gates [clock_buffer $clock_root_cell {} $gate_pins $xy ${clock}_gates]
    set registers [clock_buffer $clock_root_cell {} $register_pins $xy ${clock}_registers]
    dict set branches $clock [list $gates $registers]
    foreach driver [list $gates $registers] {
        lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [$driver getName]/X]]]
    }
}
foreach gate [instances_of $clock_gate_cell] {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}

clock_tree_synthesis -clk_nets $tree_nets -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -buf_list $clock_tree_cells -no_tree_balance

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode constraints/$level.$mode.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top's free registers, the latest gated branch and, on clk_acq, the
# tile clock pins plus the tile's own register latency meet at the latest of
# them. The tree builder leaves each
# gated branch late by the gate and its subtree, so the gates' branch is set
# by the latest of them, and each other gate is then delayed on its own
# clock input. Buffers, not delay cells, make up the differences, so that
# they hold at every corner.
set gated [gated_register_pins $clock_gate_cell]
set tile_arrival [mean_arrival $tile_pins]
foreach clock {clk_acq clk_reg} {
    lassign [dict get $branches $clock] gates registers
    set latest [latest_gate_group $clock_gate_cell $clock]
    if {$clock eq "clk_acq"} {
        set reference [tile_port_register_pins $tiles]
    } else {
        set reference [top_register_pins $clock]
    }
    set free {}
    foreach pin $reference {
        if {$pin ni $gated} {
            lappend free $pin
        }
    }
    set target [expr {max([mean_arrival $free], [mean_arrival $latest])}]
    if {$clock eq "clk_acq"} {
        set target [expr {max($target, $tile_arrival + $tile_internal_latency)}]
    }
    delay_branch [get_pins [$registers getName]/A] $target $free
    delay_branch [get_pins [$gates getName]/A] $target $latest
    delay_gates $clock_gate_cell $clock $target
}

# Each SRAM tap takes its clock from the nearby buffer of the register tree
# that sets the SRAMs ahead of the feeder's registers by the SRAM advance.
set tree_drivers [clock_tree_drivers clk_acq_registers]
foreach buffer $sram_buffers index {0 1 2 3 log} {
    set prefix [expr {$index eq "log" ? "u_log." : "u_feeder$index."}]
    set target [expr {[mean_arrival [top_register_pins clk_acq $prefix]] - $sram_advance}]
    tap_tree $buffer $target $tree_drivers
}
estimate_parasitics -placement

# The tiles then wait for the top's registers at their ports, gated or free,
# as the taps have left them.
set ports [tile_port_register_pins $tiles]
delay_branch [get_pins [$trunk getName]/A] [expr {[mean_arrival $ports] - $tile_internal_latency}] $tile_pins

report_clock_plan cts_balance $tiles

# the hand-built branches stay as they are through repair
set_dont_touch [lmap inst [concat [clock_cells_named clk_acq_] [clock_cells_named clk_reg_]] {get_cells [$inst getName]}]

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

report_path_places cts_before_repair func_slow 20000 hold $hold_margin
report_path_places cts_before_repair func_fast 20000 hold $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

save_stage cts
estimate_parasitics -placement
report_stage cts
report_outline cts
report_clock_plan cts $tiles
report_path_places cts func_slow 200 setup

# congestion from a trial global route with the clock trees, which is not saved
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build/reports/cts_congestion.rpt
