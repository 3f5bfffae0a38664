# ============================================================================
# synth.tcl : gate synthesis of one level
# ============================================================================

set top      $::env(SYNTH_TOP)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Scan flops are placed by the layout flow, delay cells by hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1
              sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names, values and polarity so that the sign-off
# structure check and the equivalence check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMS) {
    lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, even where an enable is tied on.
set gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

# The inner stages are kept beside the netlist to guide the equivalence
# check. Writing them leaves the netlist unchanged.
synthesize -stages [file join [file dirname $::env(SYNTH_NETLIST)] stages]

report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 20 -format end > $reports/synth_paths.rpt
report_checks > $reports/synth_worst.rpt
write_netlist $::env(SYNTH_NETLIST)
