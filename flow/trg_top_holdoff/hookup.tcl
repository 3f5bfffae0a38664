# =============================================================================
# hookup.tcl : holdoff cells on the clock tree and the scan chains
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top_holdoff/config.tcl
source flow/trg_top/procs.tcl
source flow/trg_top_holdoff/procs.tcl

set ::clock_tree_built 1
open_stage graft
set block [ord::get_db_block]
set grafted [eco_insts]
set start [start_places]

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Leaf nets of the register tree, for the free flops, and the clock nets
# of the start database's clock gates, each at the end of its branch of the
# gates' tree, delayed to the target
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*${eco_clock_tree}* [$net getName]]} {
        lappend leaves $net
    }
}
set new_cells [dict create]
foreach name [eco_list eco_cells] {
    dict set new_cells $name 1
}
set start_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $eco_gate_cell && ![dict exists $new_cells [$inst getName]]} {
        lappend start_gates $inst
    }
}

# The new gate's own copy of the last delay buffer before the nearest start
# gate, fed from the same net, so that both gates see the same clock. The
# start gate's clock net keeps its load, and each net that feeds a last
# delay buffer takes at most two copies, so that its own delay hardly moves.
set copies [dict create]
proc gate_clock {inst} {
    set here [iterm_xy [$inst findITerm CLK]]
    set gates [lsort -real -index 0 [lmap gate $::start_gates {
        list [distance $here [iterm_xy [$gate findITerm CLK]]] $gate
    }]]
    foreach pair $gates {
        set last [[[lindex $pair 1] findITerm CLK] getNet]
        set delay [[$last getFirstOutput] getInst]
        set feed [pin_net $delay A]
        if {[dict exists $::copies [$feed getName]] && [dict get $::copies [$feed getName]] >= $::eco_delay_copies} continue
        dict incr ::copies [$feed getName]
        set name [$inst getName]_clock
        set copy [odb::dbInst_create [ord::get_db_block] [$delay getMaster] $name]
        [$copy findITerm A] connect $feed
        set output [new_net ${name}_net]
        [$copy findITerm X] connect $output
        set box [$inst getBBox]
        $copy setLocation [$box xMin] [$box yMin]
        $copy setPlacementStatus PLACED
        eco_add eco_cells [list $name]
        touch [list $feed]
        puts "clock: [$inst getName] copies [$delay getName] of [[lindex $pair 1] getName]"
        return $output
    }
    error "eco: no start gate for [$inst getName]"
}

# The net with room for one more load whose nearest input pin lies closest
# to a point
proc nearest_net_with_room {here nets} {
    set best {}
    set best_distance 1e12
    foreach net $nets {
        if {[input_count $net] >= $::clock_fanout_limit} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set gap [distance $here [iterm_xy $iterm]]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best $net
            }
        }
    }
    return $best
}

# A new gate takes the clock of the nearest gate of the start database, so
# that its enable has the time of the enables beside it (a gate two levels
# above the register tree's leaves missed setup by 0.055 ns, run r19). A
# clock gate cannot drive eight flops within the clock slew limit, so each
# new gate drives a buffer of the tree's leaf kind, which drives its flops,
# as a start gate drives its subtree.
set clock_net [$block findNet ${eco_prefix}clock]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $eco_gate_cell} {
        set net [gate_clock $inst]
        set gated [pin_net $inst GCLK]
        set name [$inst getName]_buffer
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_gated_buffer_cell] $name]
        set output [new_net [$gated getName]_buffered]
        foreach load [$gated getITerms] {
            if {[$load isInputSignal]} {
                move_pin $load $output
            }
        }
        [$buffer findITerm A] connect $gated
        [$buffer findITerm X] connect $output
        set box [$inst getBBox]
        $buffer setLocation [$box xMax] [$box yMin]
        $buffer setPlacementStatus PLACED
        eco_add eco_cells [list $name]
    } else {
        set net [nearest_net_with_room [iterm_xy [$inst findITerm CLK]] $leaves]
        if {$net eq {}} {
            error "eco: no tree net with room for [$inst getName]"
        }
    }
    move_pin $iterm $net
    puts "clock: [$inst getName] on [$net getName]"
}
odb::dbNet_destroy $clock_net

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The scan successor on a net: the scan input of a flop or a tile, or the
# chain's output port, through any buffers
proc scan_successor {net chain} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || $pin eq "scan_in\[$chain\]"} {
            return $iterm
        }
        if {[is_buffer $inst]} {
            set found [scan_successor [pin_net $inst X] $chain]
            if {$found ne {}} {
                return $found
            }
        }
    }
    return {}
}

# The links of a chain, each the scan input of a top flop with the net on it
proc chain_links {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set links {}
    while {1} {
        set successor [scan_successor $net $chain]
        if {$successor eq {}} break
        set inst [$successor getInst]
        if {[[$inst getMaster] isBlock]} {
            set net [pin_net $inst "scan_out\[$chain\]"]
        } else {
            lappend links $successor
            set net [pin_net $inst Q]
        }
    }
    return $links
}

# Each group's scan enables hang on a buffer of its own, fed from the net
# of the scan enable tree nearest the group that has room for one more
# load. Electrical repair then splits the buffer's net.
set enable_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE" && [is_sequential [$iterm getInst]]} {
            lappend enable_nets $net
            break
        }
    }
}

proc scan_enable_buffer {chain middle} {
    set best [nearest_net_with_room $middle $::enable_nets]
    if {$best eq {}} {
        error "eco: no scan enable net with room"
    }
    set name $::eco_prefix[format "scan_enable_%d" $chain]
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::eco_enable_cell] ${name}_buffer]
    [$buffer findITerm A] connect $best
    set output [new_net $name]
    [$buffer findITerm X] connect $output
    lassign $middle x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    eco_add eco_cells [list ${name}_buffer]
    touch [list $best $output]
    return $output
}

# Flops of each chain group, by their names
set flops [lmap inst $grafted {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
set groups [dict create]
foreach inst $flops {
    foreach {patterns chain} $eco_chain_groups {
        if {[lsearch -glob [lmap pattern $patterns {string match $pattern [$inst getName]}] 1] >= 0} {
            dict lappend groups $chain $inst
            break
        }
    }
}

# Each group goes in at the link nearest its middle, in an order that walks
# from the link's old source to the nearest flop each time.
dict for {chain members} $groups {
    set xs [lmap inst $members {lindex [iterm_xy [$inst findITerm SCD]] 0}]
    set ys [lmap inst $members {lindex [iterm_xy [$inst findITerm SCD]] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set links [chain_links $chain]
    set link [lindex $links 0]
    foreach candidate $links {
        if {[distance $middle [iterm_xy $candidate]] < [distance $middle [iterm_xy $link]]} {
            set link $candidate
        }
    }
    set source [$link getNet]
    set at [iterm_xy $link]
    set order {}
    while {[llength $members]} {
        set next 0
        for {set index 1} {$index < [llength $members]} {incr index} {
            if {[distance $at [iterm_xy [[lindex $members $index] findITerm SCD]]] <
                [distance $at [iterm_xy [[lindex $members $next] findITerm SCD]]]} {
                set next $index
            }
        }
        lappend order [lindex $members $next]
        set at [iterm_xy [[lindex $members $next] findITerm SCD]]
        set members [lreplace $members $next $next]
    }
    set enable [scan_enable_buffer $chain $middle]
    set previous $source
    foreach inst $order {
        move_pin [$inst findITerm SCD] $previous
        move_pin [$inst findITerm SCE] $enable
        set previous [pin_net $inst Q]
    }
    move_pin $link $previous
    puts "scan: [llength $order] flops into chain $chain before [[$link getInst] getName], [llength $links] top flops before"
}

# -----------------------------------------------------------------------------
# Electrical repair of the touched nets
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set before [instance_names]
hold_start
repair_design
release_start
set buffers [record_new_insts $before]
puts "repair: [llength $buffers] buffers"
initial_places $buffers
place_new_cells [eco_insts]

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

check_start_places $start
save_stage hookup
report_stage hookup
