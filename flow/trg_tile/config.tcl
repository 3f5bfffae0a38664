# ============================================================================
# config.tcl : settings shared by the tile's flow stages
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four tiles stand on a 940 um pitch with 20 um channels, so the width is
# fixed at 920 um and the height follows from the cell area at placement,
# before the clock tree, which must fill 67% to 68% of the core:
#   synthesis at N = 6, flops counted as scan flops   361,500 um2
#   taps, port buffers, ties and repair (+10.5%)       399,400 um2
#   core at 67.5%                                      591,700 um2
#   core width 920 - 2 x 4.8                           910.4 um
#   core height 650.0 um, rounded up to 173 rows       653.94 um
#   die height, with a 3.78 um margin above and below  661.50 um
# The growth was measured on the placements of run r08. The die is then
# 920 x 661.50 um (608,580 um2).
set die_width      920.0
set core_margin_x  4.80
set core_margin_y  3.78
set core_rows      173
set die_height     [expr {$core_rows * 3.78 + 2 * $core_margin_y}]
set utilization    0.68

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set min_routing_layer Metal2
set min_clock_layer   Metal2
set max_routing_layer Metal4

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------

set setup_margin 0.05
set hold_margin  0.05
