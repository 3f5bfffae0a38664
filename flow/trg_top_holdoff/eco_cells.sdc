# ============================================================================
# eco_cells.sdc : clock of the holdoff logic synthesized alone
# ============================================================================

# The ECO's cells go into free sites among the routed top's cells, where
# its wires run longer than synthesis estimates. The logic is therefore
# built for 4 ns of the 6.666 ns period, which gave its 32-bit down-counter
# a borrow chain of 8.4 ns at 6.666 ns (hookup stage, slow corner). Inputs
# and outputs join registers of the routed top, and a path from an input to
# an output keeps half of the 4 ns.
create_clock -name clk_acq -period 4.0 [get_ports clk_acq]
set_input_delay  1.0 -clock clk_acq [delete_from_list [all_inputs] [get_ports clk_acq]]
set_output_delay 1.0 -clock clk_acq [all_outputs]
