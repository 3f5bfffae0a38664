# =============================================================================
# trg_top.func.sdc : top partition, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk_acq -period 6.666 [get_ports clk_acq]
create_clock -name clk_reg -period 20.0  [get_ports clk_reg]

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# functional: clock gates follow their enables, reset synchronizers in use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# samples from the deserializer
set samples [get_ports {smp_ch*_data[*] smp_ch*_valid}]
set_input_delay {*}$acq -max 2.7 $samples
set_input_delay {*}$acq -min 0.0 $samples

# trigger to the acquisition controller
set triggers [get_ports {trig_*}]
set_output_delay {*}$acq -max 3.3 $triggers
set_output_delay {*}$acq -min 0.0 $triggers

# Chains 0 to 2 shift on clk_acq and chain 3 on clk_reg, and every scan port
# has its chain's clock. Scan data only counts while shifting, which the shift
# mode times, so here the scan ports keep their hold checks alone. Chains 0 and
# 1 leave tile 3 and run the length of the die to the west edge.
set acq_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set acq_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay  {*}$acq -max 2.7 $acq_scan_in
set_input_delay  {*}$acq -min 0.0 $acq_scan_in
set_output_delay {*}$acq -max 3.3 $acq_scan_out
set_output_delay {*}$acq -min 0.0 $acq_scan_out

# -----------------------------------------------------------------------------
# clk_reg interfaces
# -----------------------------------------------------------------------------

set reg [at_mean_arrival clk_reg]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[3]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[3]}]
set_input_delay  {*}$reg -max 10.0 $register_inputs
set_input_delay  {*}$reg -min 0.0  $register_inputs
set_output_delay {*}$reg -max 10.0 $register_outputs
set_output_delay {*}$reg -min 0.0  $register_outputs

# scan data is timed in the shift mode
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released by a two-stage reset
# synchronizer in its own clock, so only a bound on the wire to it is kept.
set_max_delay 3.0 -from [get_ports rst_acq_n]
set_false_path -hold -from [get_ports rst_acq_n]
set_max_delay 10.0 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# -----------------------------------------------------------------------------
# Crossings between clk_reg and clk_acq
# -----------------------------------------------------------------------------

# The register handshake crosses through two-stage synchronizers, and its
# address, data and read-data holds are stable for at least two cycles of the
# capturing clock before they are taken. The log's port A writes on clk_acq and
# port B reads on clk_reg behind the same handshake. One clk_acq period bounds
# every crossing wire, with no hold check.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_acq]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_reg]

# -----------------------------------------------------------------------------
# SRAM port A read data
# -----------------------------------------------------------------------------

# The deskew SRAMs give read data 5.2 to 5.5 ns after A_CLK at the slow corner.
# trg_feeder reads on odd cycles and captures A_DOUT on the second edge after
# the read, into a register enabled only on that edge; the RTL assertion
# capture_after_read in trg_feeder holds the two-cycle path in every bench run.
set feeder_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_64x64_c2_bm_bist"]
set feeder_clock [get_pins -of_objects $feeder_srams -filter "lib_pin_name == A_CLK"]
set feeder_data  [get_pins -of_objects $feeder_srams -filter "direction == output"]
set_multicycle_path -setup 2 -from $feeder_clock -through $feeder_data
set_multicycle_path -hold  1 -from $feeder_clock -through $feeder_data

# The memory test reads the log SRAMs' port A into a register of the same kind
# in trg_mbist_log, enabled only on the second edge after the read, and its
# assertion capture_after_read holds that in every bench run.
set log_srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
set log_clock [get_pins -of_objects $log_srams -filter "lib_pin_name == A_CLK"]
set log_data  [get_pins -of_objects $log_srams -filter "lib_pin_name =~ A_DOUT*"]
set_multicycle_path -setup 2 -from $log_clock -through $log_data
set_multicycle_path -hold  1 -from $log_clock -through $log_data

# -----------------------------------------------------------------------------
# SRAM BIST enables
# -----------------------------------------------------------------------------

# BIST_EN has no timing arc in the macros' Liberty. The memory test keeps a
# quiet cycle on each side of a change, which leaves one period of the port's
# clock for the enable to settle.
set feeder_bist [get_pins -of_objects $feeder_srams -filter "lib_pin_name == A_BIST_EN"]
set log_bist_a  [get_pins -of_objects $log_srams -filter "lib_pin_name == A_BIST_EN"]
set log_bist_b  [get_pins -of_objects $log_srams -filter "lib_pin_name == B_BIST_EN"]
set_max_delay 6.666 -to $feeder_bist
set_max_delay 6.666 -to $log_bist_a
set_max_delay 20.0  -to $log_bist_b
