# =============================================================================
# config.tcl : trigger holdoff ECO settings by stage
# =============================================================================

source flow/trg_top/config.tcl

# The ECO lays out the top's module under the top's constraints.
set level trg_top

# -----------------------------------------------------------------------------
# Graft
# -----------------------------------------------------------------------------

set eco_start       build/trg_top/final.odb
set eco_cells       $build/eco_cells.tcl
set eco_prefix      eco_holdoff_

# A new cell starts at the mean of the pins that it shares with other cells,
# nets of more pins than this aside (resets, enables, clocks), and the mean
# is taken again this many times so that cells among new cells settle too.
set eco_mean_net_pins   12
set eco_mean_rounds     20

# -----------------------------------------------------------------------------
# Clock and scan hookup
# -----------------------------------------------------------------------------

# New clock gates take the clock of the nearest start gate through a copy
# of its last delay buffer, at most two copies on one net, and each drives
# its registers through a buffer of the tree's leaf kind. Free registers
# hang on a leaf with room.
set eco_clock_tree        clk_acq_registers
set eco_gate_cell         sg13g2_slgcp_1
set eco_gated_buffer_cell sg13g2_buf_4
set eco_delay_copies      2

# New flops of each group join the chain whose link lies nearest; the groups
# are sized so that the clk_acq chains stay within 1% of each other.
set eco_enable_cell     sg13g2_buf_2
set eco_chain_groups {
    u_regs.u_file.*                                        2
    {u_merge.u_config.holdoff_cycles* u_merge.*apply*}     0
    *                                                      1
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set eco_hold_margin     0.10
set eco_setup_margin    0.30

# Setup repair took a start buffer out and put it back one site away (run
# r19), so repair may only size new cells and insert buffers.
source tools/repair.tcl

# Hold is repaired once more on the routed extraction with this in hand.
# With 0.05 ns, as the release's own ECO stage keeps, sign-off's extraction
# still found the register file's new shadow 0.005 ns short at the fast
# corner (run r19).
set eco_route_hold_margin 0.08
