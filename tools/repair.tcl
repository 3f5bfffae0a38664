# ============================================================================
# repair.tcl : repair options that leave start cells alone
# ============================================================================

# Repair of an ECO may only size its own cells and insert buffers. Without
# these options the place-and-route tool's setup repair also takes buffers
# out, swaps pins, copies gates, rebuilds logic, moves cells, places the die
# again and changes the clock tree.
set eco_repair_limits {
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_remap
    -skip_cell_moves -skip_placing_again -skip_last_gasp -skip_size_down
}
