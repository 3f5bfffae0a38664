# =============================================================================
# repair.tcl : setup and hold repair of the paths that the ECO touched
# =============================================================================

source flow/common/setup.tcl
source flow/common/stage.tcl
source flow/trg_top_holdoff/config.tcl
source flow/trg_top/procs.tcl
source flow/trg_top_holdoff/procs.tcl

set ::clock_tree_built 1
open_stage hookup
set start [start_places]
estimate_parasitics -placement
report_stage repair_before

# -----------------------------------------------------------------------------
# Repair by sizing new cells and inserting buffers
# -----------------------------------------------------------------------------

# Cells and nets of the routed top that the ECO did not touch are held, so
# that repair sizes only new cells and buffers only touched nets. The
# repair's own moves of cells, logic and clock tree are left out.
set before [instance_names]
hold_start
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_limits
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_limits
release_start
set added [record_new_insts $before]
puts "repair: [llength $added] cells"
initial_places $added
place_new_cells [eco_insts]

# -----------------------------------------------------------------------------
# Save
# -----------------------------------------------------------------------------

check_start_places $start
save_stage repair
report_stage repair
