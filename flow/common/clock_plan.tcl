# ============================================================================
# clock_plan.tcl : design values of the clock plan
# ============================================================================

# Bounds in ns on clk_acq at the slow corner, which the top's clock check
# holds every layout to and from which the tile's port budgets are derived.
# Arrivals are midway between early and late. The top's registers at a
# tile's ports are measured against the tile's pin arrival plus its
# port-register mean, and may lie later than that by more than they may lie
# earlier.
set clock_plan {
    pin_insertion   1.80
    pin_spread      0.05
    tile_port_mean  1.20
    tile_port       0.10
    top_port_early  0.10
    top_port_late   0.60
}
