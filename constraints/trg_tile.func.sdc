# ============================================================================
# trg_tile.func.sdc : functional mode of the channel tile
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_acq -period 6.666 [get_ports clk_acq]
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

# Functional mode: clock gates follow their enables and the flops load D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

# The timing views are written without a driving cell, because the model
# would otherwise count its delay into every arc.
if {![info exists ::env(VIEW_CORNER)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port meets a register of the top or of a neighbouring tile across a
# short wire. Budgets count from the mean clock arrival at the tile's own
# registers, and follow from the design values of the clock plan
# (flow/common/clock_plan.tcl): tile pins within 0.05 ns of each other and
# at most 1.8 ns from the root, port registers within 0.10 ns of their mean
# and that mean at most 1.2 ns from the pin, and the top's registers at the
# ports from 0.10 ns early to 0.60 ns late against it. OCV is 5% of the
# clock path that the two ends do not share, taken whole:
#
#   launch from                     early  late   OCV    wire   hold   setup
#   neighbour tile (west inputs)    0.15   0.15   0.24   0.10   0.39   0.49
#   top register (south, reset,     0.10   0.60   0.27   0.10   0.37   0.97
#     tile 0's west inputs)
#
# where OCV is 5% of 3.0 ns of launching clock and 1.8 ns of capturing pin
# path for a tile launch, and of 3.6 ns and 1.8 ns for a top launch. Every
# input gets -0.4 ns for hold. The maximum delays keep release 1.3's split
# of the 6.466 ns (period less setup uncertainty) with spare:
#   west in 3.2, east out 4.3: 2.166 + 0.49 + 3.266 = 5.922 ns, 0.54 spare
#   south in 3.8, north out 3.8: 2.666 + 0.97 + 2.666 = 6.302 ns, 0.16 spare
# The reset leaves the top from one synchronizer for all four tiles and is
# timed for recovery and removal. It gets 3.0 ns, so that the tile keeps
# 3.466 ns for its reset tree and its removal padding.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_acq]

# The scan ports carry the shift budgets here too. With scan_en at 0 they
# reach no register, but every port keeps a delay in every mode.
set south [get_ports {smp_data[*] smp_valid}]
set west  [get_ports {bcast_in_* scan_in[*]}]
set east  [get_ports {bcast_out_* scan_out[*]}]
set north [get_ports {xing_* qual_*}]

# Samples from the feeder south of the tile
set_input_delay {*}$outside -max 3.8 $south
set_input_delay {*}$outside -min -0.4 $south

# Synchronized reset from the top
set_input_delay {*}$outside -max 3.0 [get_ports rst_acq_n]
set_input_delay {*}$outside -min -0.4 [get_ports rst_acq_n]

# Broadcast and scan from tile k-1, or from the top for tile 0
set_input_delay {*}$outside -max 3.2 $west
set_input_delay {*}$outside -min -0.4 $west

# Broadcast and scan to tile k+1
set_output_delay {*}$outside -max 4.3 $east
set_output_delay {*}$outside -min 0.0 $east

# Crossings and qualified events to the transport registers of the top
set_output_delay {*}$outside -max 3.8 $north
set_output_delay {*}$outside -min 0.0 $north
