# ============================================================================
# cts.tcl : clock tree and hold repair of the tile
# ============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_tile/config.tcl

open_stage place

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The library's fanout limit of 8 binds clock nets too. No register is
# clocked early or late on purpose: with a bound of 0.30 ns the builder
# spent up to 0.20 ns of skew on timing, which put the port registers 0.125
# ns from their mean against the clock plan's 0.10 ns, and took 991 buffers
# where a balanced tree takes 565 (run r22).
set clock_cluster_size 8
set clock_max_skew     0.0

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_beyond 0.0
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

save_stage cts
estimate_parasitics -placement
report_stage cts
report_clock_tree cts
