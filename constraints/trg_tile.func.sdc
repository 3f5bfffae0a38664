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
# registers. Between the two ends of a path lie:
#   late or early launch against the capture mean   0.4 ns (pins 0.2, port registers 0.2)
#   5% OCV on up to 5.1 ns of unshared clock        0.5 ns
#   wire across the 20 um channel                   0.1 ns
# so the launching side's data is valid from -0.9 ns to its own path plus
# 1.0 ns, and 6.466 ns (period less setup uncertainty) are shared by the
# launching path A, those 1.0 ns and the capturing path B.
#
# Broadcast and scan, tile to tile: the capturing side must pad 0.9 ns of
# hold at the fast corner, which costs about 2.2 ns at the slow corner, so B
# gets the larger share:
#   A = 2.166 ns (clock to output and the timebase increment)
#   B = 3.266 ns (input buffer, hold padding, setup)
#   input delay  -max A + 1.0 = 3.2 ns, -min -0.9 ns
#   output delay -max B + 1.0 = 4.3 ns, -min 0 ns
# Top to tile and tile to top: the top's registers at the tile ports sit
# within 0.1 ns of the tile's mean, so hold needs -0.6 ns, and each side
# keeps 2.666 ns: 3.8 ns each way. The reset leaves the top from one
# synchronizer for all four tiles and is timed for recovery and removal. It
# gets 3.0 ns, so that the tile keeps 3.466 ns for its reset tree and its
# removal padding.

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
set_input_delay {*}$outside -min -0.6 $south

# Synchronized reset from the top
set_input_delay {*}$outside -max 3.0 [get_ports rst_acq_n]
set_input_delay {*}$outside -min -0.6 [get_ports rst_acq_n]

# Broadcast and scan from tile k-1, or from the top for tile 0
set_input_delay {*}$outside -max 3.2 $west
set_input_delay {*}$outside -min -0.9 $west

# Broadcast and scan to tile k+1
set_output_delay {*}$outside -max 4.3 $east
set_output_delay {*}$outside -min 0.0 $east

# Crossings and qualified events to the transport registers of the top
set_output_delay {*}$outside -max 3.8 $north
set_output_delay {*}$outside -min 0.0 $north
