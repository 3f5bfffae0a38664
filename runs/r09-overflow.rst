.. ===========================================================================
.. r09-overflow.rst : global-route overflow of the top at N = 6
.. ===========================================================================

=====================================
r09 Global-route overflow of the top
=====================================

At N = 8 the top's global route left 8 gcell edges over capacity, at the
north mouth of the channel between tiles 0 and 1 and under a TopMetal1
strap, and the tile left 1 gcell. Detailed routing closed both. The
target is a global route with no overflow before detailed routing, so the
route stage of both levels now stops when overflow is left, unless
``signoff/pending`` lists it as an open miss.

The tile at N = 6 routes globally with no overflow on its 173-row outline.

Attempts at the top
===================

Each attempt was judged by global routing of the clocked database, in a
scratch session (``global_route`` on ``cts.odb``, a few seconds) or in the
route stage. The congestion report lists each gcell edge with its capacity
and use.

========================================== ============ ============================
Layout                                     Over         Where
========================================== ============ ============================
N = 6, first outline, 4 um TopMetal1       20 edges,    west column at y 520 to
straps                                     21 tracks    547, channel 0 north mouth
Rows removed from the channels             20 edges,    the same
                                           21 tracks
TopMetal1 straps 2 um wide                 5 edges,     west column at y 540 to
                                           5 tracks     547
West column held to 50% cell density       some 300     feeder 0 strips, x 115 to
                                           edges        220, y 320 to 785
West column 140 um wide, east margin 20 um 6 edges,     west column edge beside
(the route stage, after repair)            6 tracks     feeder 0, notch corner
The same, with 3 um SRAM stripes, the      2 edges,     west column edge beside
chains' top flops behind tile 3 and a      2 tracks     feeder 0
hold margin of 0.10 ns (route stage)
The same, on sign-off's Liberty copies     1 edge,      west column edge beside
with a setup margin of 0.30 ns (route      1 track      feeder 0
stage)
The same, with the corrected register      2 edges,     west column edge beside
port (route stage, the layout signed off)  2 tracks     feeder 0
TopMetal1 straps moved 6 um west (scratch  2 edges,     feeder 2's east end, notch
session on the clocked database)           2 tracks     corner
========================================== ============ ============================

The first map had two places. In the channel between tiles 0 and 1, 42 nets
cross the tile row at its north mouth (30 on Metal4, 12 on Metal2), the log
write record among them, against capacities of 12 and 4 tracks in the gcells
there. The TopMetal1 strap at x 1,042.8 to 1,046.8 runs over that channel,
and every Metal1 rail that it crosses in the north band below and above the
mouth joins it by a via stack as wide as the strap, which takes Metal2 to
Metal4 tracks. In the west column the same stacks cut the capacity of the
gcells under the three straps from 24 to 8 to 14, where the register file
and the buses between the leg and the north band share the column.

Removing the rows from the channels, which are closed to cells, took their
rails and stacks away but left the overflow as it was, since the congested
gcells at the mouth take their capacity from the rows of the north band.
Halving the straps to 2 um halved the stacks and left 5 edges one track over,
all in the west column. Holding the west column to 50% density moved the
register file east into feeder 0's logic strips and made far more overflow,
so it was taken out. Widening the west column by 20 um, taken from the east
margin, cleared the west column itself, and left six edges one track over at
two corners where a gcell straddles a blocked area: the west column's edge
against feeder 0's upper SRAM, and the notch's northwest corner beside the
pins of channel 1.

Outcome
=======

The layout keeps 2 um straps, rows out of the channels and a west column of
140 um. The layout that sign-off judges leaves 2 gcell edges 2 tracks over
the adjusted capacity, with free tracks, in the column of gcells at the west
column's edge beside the southwest corner of feeder 0's upper SRAM (x 136.8
to 144.0, y 655.2 to 669.6). A TopMetal1 strap stands at x 136.6 to 138.6 there,
and its via stacks at the rails take the Metal2 to Metal4 tracks between the
west column's cells and the SRAM. Moving the straps 6 um west cleared that
gcell and put the same pattern at the east end of feeder 2, so the straps
were left where they were. The report of the route stage holds:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   comment: capacity:2 usage:3 congestion:1
   bbox = (136.8000, 655.2000) - (144.0000, 662.4000) on Layer -
   comment: capacity:2 usage:3 congestion:1
   bbox = (136.8000, 662.4000) - (144.0000, 669.6000) on Layer -

More than three attempts at its cause were made, so it stays open in
``signoff/pending`` as ``trg_top_route_overflow`` with this figure, and the
route stage goes on to detailed routing only because that row lists it.
Detailed routing closes it with no violation. Not tried: a finer gcell grid,
and straps that skip the SRAM ends.

========================= ============== ==============
Figure                    Before (N = 8) After
========================= ============== ==============
Top edges over capacity   8              2
Top tracks over           8              2
Tile gcells over          1              0
Router violations         0              0
========================= ============== ==============
