# =============================================================================
# graft.tcl : holdoff cells grafted onto the top's final database
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top_holdoff/config.tcl
source flow/common/scan.tcl
source flow/trg_top/procs.tcl
source flow/trg_top_holdoff/procs.tcl

set ::clock_tree_built 1
read_db $eco_start
read_libraries
read_constraints
set_level_layers

set block [ord::get_db_block]
set db [ord::get_db]
source $eco_cells

# Fillers give way to the new cells and are placed again after routing.
remove_fillers

# -----------------------------------------------------------------------------
# Taps: ECO inputs on nets of the routed top
# -----------------------------------------------------------------------------

proc indices {width} {
    set found {}
    for {set index 0} {$index < $width} {incr index} {
        lappend found $index
    }
    return $found
}
proc bus {name width} {
    lmap index [indices $width] {format "%s\\\[%d\\\]" $name $index}
}

set taps [dict create]
proc tap {port nets} {
    if {[llength $nets] == 1} {
        dict set ::taps $port [lindex $nets 0]
    } else {
        foreach net $nets index [indices [llength $nets]] {
            dict set ::taps "$port\[$index\]" $net
        }
    }
}
proc q_nets {names} {
    lmap name $names {pin_net [register $name] Q}
}

# register port decode and register file
tap host_addr        [q_nets [bus u_regs.u_host.host_addr 16]]
tap taken            [q_nets u_regs.u_file.taken]
tap copy_we          [q_nets u_regs.u_file.copy_we]
tap copy_addr        [q_nets [bus u_regs.u_file.copy_addr 8]]
tap copy_wdata       [q_nets [bus u_regs.u_file.copy_wdata 32]]
set cfg_valid_flop   [register u_control.bcast_cfg_valid]
tap cfg_write_old    [list [pin_net $cfg_valid_flop D]]
set rdata_flops      [lmap name [bus u_regs.u_file.access_rdata 32] {register $name}]
tap access_rdata_old [lmap flop $rdata_flops {pin_net $flop D}]

# merge configuration
tap cfg_valid        [list [pin_net $cfg_valid_flop Q]]
tap cfg_addr         [q_nets [bus u_control.bcast_cfg_addr 8]]
tap held_data        [q_nets [bus u_merge.u_config.held_data 32]]
tap held             [q_nets [bus u_merge.u_config.held 4]]
tap held_count       [q_nets [bus u_merge.u_config.held_count 4]]
set held_gate        [instance u_merge.u_config.u_gate_held.u_cell]
tap write_low        [list [pin_net $held_gate GATE]]
set held_flops       [lmap name [bus u_merge.u_config.held 4] {register $name}]
set count_flops      [lmap name [bus u_merge.u_config.held_count 4] {register $name}]
tap held_old         [lmap flop $held_flops {pin_net $flop D}]
tap held_count_old   [lmap flop $count_flops {pin_net $flop D}]
set shadow_gates     [lmap bank {mode table min max} {instance u_merge.u_config.u_gate_$bank.u_cell}]
tap shadow_write_old [lmap gate $shadow_gates {pin_net $gate GATE}]

# merge pipeline and output
tap order_apply      [q_nets u_merge.order_apply]
tap select_valid     [q_nets u_merge.select_valid]
tap select_arm       [q_nets u_merge.select_arm]
tap select_stop      [q_nets u_merge.select_stop]
tap engine_armed     [q_nets u_merge.engine_armed]

# Resets and the clock gates' test enable come from cells of each group's
# neighbourhood. The clock is hung on the tree in the next stage.
tap rst_regs_n       [list [pin_net [register u_regs.u_file.taken] RESET_B]]
tap rst_config_n     [list [pin_net [lindex $count_flops 3] RESET_B]]
tap rst_output_n     [list [pin_net [register u_merge.select_valid] RESET_B]]
tap scan_mode        [list [pin_net $held_gate SCE]]

# -----------------------------------------------------------------------------
# Moves: pins of the routed top that the ECO's outputs take over
# -----------------------------------------------------------------------------

set moves [dict create]
proc take {port iterms} {
    dict set ::moves $port $iterms
}
proc inputs {inst pin} {
    list [$inst findITerm $pin]
}

# HOLDOFF's decode sees address bit 0 cleared; the register file's copy of
# the address keeps the real bit.
take host_addr0_new   [logic_loads [pin_net [register u_regs.u_host.host_addr\\\[0\\\]] Q]]
take cfg_write_new    [concat [inputs $cfg_valid_flop D] [inputs [instance u_control.u_cfg_gate.u_cell] GATE]]
foreach flop $rdata_flops index [indices 32] {
    take "access_rdata_new\[$index\]" [inputs $flop D]
}
take write_any        [inputs $held_gate GATE]
foreach flop $held_flops count $count_flops gate $shadow_gates index {0 1 2 3} {
    take "held_new\[$index\]"         [inputs $flop D]
    take "held_count_new\[$index\]"   [inputs $count D]
    take "shadow_write_new\[$index\]" [inputs $gate GATE]
}
take select_valid_new [logic_loads [pin_net [register u_merge.select_valid] Q]]

dict for {port iterms} $moves {
    if {![llength $iterms]} {
        error "eco: no pins for $port"
    }
}

# -----------------------------------------------------------------------------
# Graft
# -----------------------------------------------------------------------------

# Every bit of an input port is a tapped net, except the clock, which gets a
# net of its own until the hookup stage. Output bits and the ECO's inner
# nets are new.
set clock_net [new_net ${eco_prefix}clock]
set nets [dict create]
foreach port $eco_ports {
    lassign $port name direction port_bits
    foreach bit $port_bits {
        if {$name eq "clk_acq"} {
            dict set nets $bit $clock_net
        } elseif {$direction eq "input"} {
            if {![dict exists $taps $bit]} {
                error "eco: no tap for $bit"
            }
            dict set nets $bit [dict get $taps $bit]
        } else {
            if {![dict exists $moves $bit]} {
                error "eco: no pins for $bit"
            }
            dict set nets $bit [new_net $eco_prefix[string map {[ _ ] {}} $bit]]
        }
    }
}

# Flops are made as their scan twins, whose scan pins the hookup stage ties.
set before [instance_names]
foreach cell $eco_cells {
    lassign $cell name master pins
    if {[dict exists $scan_twin $master]} {
        set master [dict get $scan_twin $master]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot make $name ($master)"
    }
    foreach {pin net_name} $pins {
        if {![dict exists $nets $net_name]} {
            dict set nets $net_name [new_net $net_name]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master has no pin $pin"
        }
        $iterm connect [dict get $nets $net_name]
    }
}

dict for {bit iterms} $moves {
    foreach iterm $iterms {
        move_pin $iterm [dict get $nets $bit]
    }
}

set grafted [record_new_insts $before]
puts "graft: [llength $grafted] cells, [llength [eco_list eco_nets]] nets touched"

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

set start [start_places]
initial_places $grafted
place_new_cells $grafted
check_start_places $start

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

save_stage graft
report_stage graft
