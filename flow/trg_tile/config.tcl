# ============================================================================
# config.tcl : settings shared by the tile's flow stages
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four tiles stand on a 940 um pitch with 20 um channels, so the width is
# fixed at 920 um. The floorplan sets the height from the synthesized cells,
# flops counted as their scan twins, grown by what placement adds (port
# buffers, ties, hold padding of the inputs and setup repair), so that the
# placed cells fill the middle of the 67% to 68% band. Placement grew the
# cells 1.083 times in run r22 (362,465 to 392,529 um2).
set die_width            920.0
set core_margin_x        4.80
set core_margin_y        3.78
set row_height           3.78
set cell_growth          1.083
set target_utilization   0.675

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_routing_layer Metal2
set min_clock_layer   Metal2
set max_routing_layer Metal4

# Global routing keeps these shares of each layer's tracks free. Metal2 runs
# over the cells' Metal1 pins and is kept the lightest. With 65% of it held
# back, the balanced clock tree's layout left two gcell edges at the tile's
# centre two tracks over, both with free tracks, and more rounds of the
# global router did not close them (run r22). At 55% they close, and
# detailed routing ends clean.
set routing_adjustments {
    Metal2 0.55
    Metal3 0.15
    Metal4 0.15
}

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

# The route stage repairs on the global-route estimate of the extraction
# rules, which sign-off reads worse by 0.014 ns for setup at the slow corner
# and by 0.060 ns for hold at the fast corner on 95% of the worst 100
# endpoints, rounded up here (run r23).
set setup_margin 0.02
set hold_margin  0.06
