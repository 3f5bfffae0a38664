# ============================================================================
# trg_tile.shift.sdc : scan shift mode of the channel tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_acq -period 40.0 [get_ports clk_acq]
set_clock_uncertainty -setup 0.2 [get_clocks clk_acq]
set_clock_uncertainty -hold 0.05 [get_clocks clk_acq]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation on cell and net delays, clock and data paths alike.
# Library setup and hold checks are not derated, as at the top.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift: clock gates open, every flop loads its scan input, and the reset
# is held off so that shifted data never clears the chains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_acq_n]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

if {![info exists ::env(VIEW_CORNER)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The functional budgets hold in shift too. The chains pass from scan_out of
# tile k to scan_in of tile k+1 across the channel, as the broadcast does.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_acq]

set south [get_ports {smp_data[*] smp_valid}]
set west  [get_ports {bcast_in_* scan_in[*]}]
set east  [get_ports {bcast_out_* scan_out[*]}]
set north [get_ports {xing_* qual_*}]

set_input_delay {*}$outside -max 3.8 $south
set_input_delay {*}$outside -min -0.4 $south

set_input_delay {*}$outside -max 3.2 $west
set_input_delay {*}$outside -min -0.4 $west

set_output_delay {*}$outside -max 4.3 $east
set_output_delay {*}$outside -min 0.0 $east

set_output_delay {*}$outside -max 3.8 $north
set_output_delay {*}$outside -min 0.0 $north
