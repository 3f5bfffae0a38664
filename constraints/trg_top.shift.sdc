# =============================================================================
# trg_top.shift.sdc : top partition, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_acq -period 40.0 [get_ports clk_acq]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# shift: clock gates open, reset synchronizers bypassed, scan muxes on SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates and design rules
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# clk_acq interfaces
# -----------------------------------------------------------------------------

set acq [at_mean_arrival clk_acq]

# chains 0 and 1 through the tiles, chain 2 through the top's clk_acq flops
set acq_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set acq_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$acq -max 10.0 $acq_scan_in
set_input_delay  {*}$acq -min 0.0  $acq_scan_in
set_output_delay {*}$acq -max 10.0 $acq_scan_out
set_output_delay {*}$acq -min 0.0  $acq_scan_out

# functional ports keep their budgets
set samples [get_ports {smp_ch*_data[*] smp_ch*_valid}]
set_input_delay {*}$acq -max 2.7 $samples
set_input_delay {*}$acq -min 0.0 $samples

set triggers [get_ports {trig_*}]
set_output_delay {*}$acq -max 3.3 $triggers
set_output_delay {*}$acq -min 0.0 $triggers

# -----------------------------------------------------------------------------
# clk_reg interfaces
# -----------------------------------------------------------------------------

set reg [at_mean_arrival clk_reg]

# chain 3 through the top's clk_reg flops, beside the register port
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[3]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[3]}]
set_input_delay  {*}$reg -max 10.0 $register_inputs
set_input_delay  {*}$reg -min 0.0  $register_inputs
set_output_delay {*}$reg -max 10.0 $register_outputs
set_output_delay {*}$reg -min 0.0  $register_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The reset synchronizers pass their reset port straight to the domain while
# scan_mode is 1, so the tester holds both resets inactive during shift.
set_case_analysis 1 [get_ports rst_acq_n]
set_case_analysis 1 [get_ports rst_reg_n]

# -----------------------------------------------------------------------------
# Crossings between clk_reg and clk_acq
# -----------------------------------------------------------------------------

# Both clocks come from the tester, unrelated. No chain crosses between them,
# and the functional crossings keep the functional mode's bound.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_acq]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_reg]
