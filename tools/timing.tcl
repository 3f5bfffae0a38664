# ============================================================================
# timing.tcl : timing method of the views and the hierarchy checks
# ============================================================================

# Gate inputs that carry one signal are timed one at a time, as sign-off's
# timer and a Liberty view time them. Timed together, two registers that
# load one constant (tile 0's hop index) speed up the gate that they share
# in flat timing alone, which a view of the tile cannot follow.
set_joint_inputs 0
