.. ===========================================================================
.. r05-top-route.rst : the top through routing, antennas and its GDS
.. ===========================================================================

==========================================
r05 Top through routing and the merged GDS
==========================================

The top ran from synthesis to GDS at full size with ``make synth floorplan
place cts route finish LEVEL=trg_top`` (about 2 min 15 s on 4 threads, of
which routing took 23 s and the finish with its GDS 14 s). The routing
stage adds a diode beside each tile input that faces open rows and beside
each gate that a tile output drives (624 and 497), routes, repairs timing
at global route, places fillers and routes in detail. The finish stage
writes the final database, DEF, netlist and parasitics and streams the GDS
with KLayout, with the kit's cells and SRAMs and the tile's own GDS.

The figures per stage are below (setup at the slow corner, hold at the slow
and fast corners, functional mode, from ``build/trg_top/reports``).
Utilization counts cells and macros over the core's bounding box; over the
L-shaped core the routed top stands at 63.9%.

======== ======= ============ ========= ====== ========== ========== ===========
Stage    Cells   Utilization  WNS (ns)  TNS    Hold slow  Hold fast  Overflow
======== ======= ============ ========= ====== ========== ========== ===========
place    34,971  58.3%        +0.509    0      -0.666     -0.277     7 edges
cts      38,435  59.1%        -0.030    -0.030 +0.043     +0.051     6 edges
groute   39,556  59.1%        +0.021    0      -0.034     -0.030     8 edges
route    42,142  59.6%        +0.504    0      +0.145     +0.043     \-
======== ======= ============ ========= ====== ========== ========== ===========

The miss at the clock tree is one recovery path from the clk_acq reset
synchronizer into feeder 1, which global-route repair and extraction clear.
Detailed routing ended with no violation, and check_antennas found none
after 34 diodes at global route and 276 jumpers and 14 diodes in detailed
routing.

1 Congestion
============

With the adjustments of the flat blocks (65% off Metal2, 50% off Metal3 and
15% above), the first route of the top counted 1,278 gcell edges over the
adjusted capacity by 1,690 tracks, at the clock tree 2,691. They lay in the
channel between tiles 0 and 1, where the log's write bus crosses the tile
row, and in the west column beside feeder 0, where the register file sits
79% full. Every edge had free tracks, and the detailed router closed in 10 s
with no violation. A routing adjustment in the channels only cuts capacity
further, and a density limit of 50% over the west column moved the register
file away and missed setup by 1.36 ns, so both were dropped. With 15% on
every layer the excess fell to a few tracks at the mouths of that channel
and under a TopMetal1 strap in the west column.

=================== ============= ============= ===========
Adjustments         Place (trial) CTS (trial)   Global route
=================== ============= ============= ===========
0.65 0.5 0.15 0.15  604 / 1,485   1,303 / 2,691 1,278 / 1,690
0.15 on every layer 7 / 8         6 / 6         8 / 8
=================== ============= ============= ===========

Each entry is gcell edges over the adjusted capacity and the tracks by which
they exceed it. The channels count about 10 tracks a gcell where their width
gives 25, so a channel carries about 40 crossing wires on the router's
reckoning.

2 Channel width
===============

The tiles were placed on a 940 um pitch and snapped to the 0.48 um site
grid, which left the channel between tiles 1 and 2 at 20.32 um. The pitch
is now rounded down to whole sites (939.84 um), so every channel is
19.84 um.

3 Sign-off and own checks
=========================

The sign-off groups placement, macros, grid, routing and antenna passed, and
so did slack, electrical and clocks (setup +0.370 ns at the slow corner,
hold +0.044 ns at the fast corner, port skew 0.188 ns). The stricter copy of
the antenna deck found no marker in the GDS. The own checks of clock latency
and outline passed. Flat timing missed hold by 61 ps at the fast corner and
7 ps at the typical one, on paths from sample inputs into feeder 2 and from
``scan_in[2]``: the flat view counts port budgets from the mean arrival over
the tiles' registers too, about 0.3 ns earlier than over the top's own.

drc and lvs were not run. The GDS has no density fill.
