# ============================================================================
# config.tcl : settings shared by the tile's flow stages
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four tiles stand on a 940 um pitch with 20 um channels, so the width is
# fixed at 920 um and the height follows from the cell area:
#   synthesis at N = 8, flops counted as scan flops   400,400 um2
#   port buffers, tie cells and repair (+7%)           428,400 um2
#   core at 68%                                        630,000 um2
#   core width 920 - 2 x 4.8                           910.4 um
#   core height 692.0 um, rounded up to 184 rows       695.52 um
#   die height, with a 3.78 um margin above and below  703.08 um
# The growth at placement was measured on the first placement (N = 6).
set die_width      920.0
set core_margin_x  4.80
set core_margin_y  3.78
set core_rows      184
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
