.. ===========================================================================
.. r13-models.rst : tile models against flat timing, cause and fix
.. ===========================================================================

==============================================
r13 Tile models against flat timing
==============================================

Run r12 left one boundary path 106 ps apart between the tile's Liberty views
and flat timing of the top, at the slow corner, against the limit of 100 ps.
This run found the cause on the r12 layouts (commit ``cbd1763``), fixed it in
the timing method of the views and of the flat check, and rebuilt both
levels. Both layouts came out byte for byte as in r12 (DEF, netlist and GDS),
so every figure below is on the r12 layouts.

1 The path
==========

The path runs from ``u_tile0/u_bcast.hop_q[0]`` through ``bcast_out_hop[1]``
to ``u_tile1/u_bcast.hop_q[1]``. The hold check was split at the pins of
tile 1 and the clock pin of tile 0, in flat timing and on the views:

.. code-block:: text

                                        flat        model
   tile 0 clock pin to bcast_out_hop[1]  1.805 ns    1.911 ns   (early, derated 0.95)
   hold constraint at bcast_in_hop[1]   -1.652 ns   -1.651 ns
   hold slack                            3.389 ns    3.495 ns

The capturing side agrees within 1 ps, although it holds 2.27 ns of hold
delay cells. The whole gap lies in tile 0's clock-to-output arc. The view
gives 2.012 ns, not derated, for the shortest path at the path's slew and
load, and the tile timed alone gives 1.990 ns. Flat timing gave 1.900 ns
before its derate.
Stage by stage, one gate differs:

.. code-block:: text

   u_tile0/_15885_ (sg13g2_nor2_1), A rise to Y fall, 15 fF
     flat        0.100 ns  slew 0.051 ns   "Inputs that switch together"
     tile alone  0.177 ns  slew 0.125 ns

The gate's inputs are ``hop_q[0]`` and ``hop_q[1]``. In tile 0 both registers
load a constant 0 from tie cells of the top, so the router's timer took them
for one signal and, by its default, timed both inputs as switching together.
That speeds up the NOR's falling edge by 77 ps and the next stage by 26 ps.
A view of the tile cannot follow it, because the tile does not know what
drives its inputs. The setup gap of 32 ps on the same pin has the same cause.

2 Derates
=========

Each form of the derate was tried on one register path of the tile, in the
router's timer and in the open timer that sign-off runs, with the same
result in both:

==================================== ============ =========== ==============
Form                                 Cell delays  Net delays  Library checks
==================================== ============ =========== ==============
``-early 0.95`` (no type)            derated      derated     not derated
``-cell_delay`` and ``-net_delay``   derated      derated     not derated
``-cell_check``                      no           no          derated
==================================== ============ =========== ==============

So the tile's form and the top's already covered the same delays. The tile's
constraints now use the top's form, which left both layouts unchanged. The
view holds its clock-to-output arcs not derated, as a shortest and a longest
group a pin, and its setup and hold arcs with the tile's derates applied, as
the hold constraint above shows. The top derates the arcs once and leaves
the checks, so no delay is derated twice.

3 Fix
=====

The views, the flat timing and the model timing now time gate inputs one at
a time (``tools/timing.tcl``), as the sign-off timer does. The same four
paths were timed in the open timer as well, flat and on the views, at the
slow corner:

================================= ========== ========== =========== ===========
Path through                      Flat hold  View hold  Flat setup  View setup
================================= ========== ========== =========== ===========
``u_tile0/bcast_out_hop[1]``      3.4956     3.4953     2.0597      2.0580
``u_tile0/bcast_out_cfg_data[0]`` 3.6650     3.6744     2.0138      2.0045
``u_tile0/bcast_out_timebase[2]`` 3.8548     3.8567     1.3688      1.3636
``u_tile2/bcast_out_cfg_data[0]`` 3.6629     3.6724     2.0176      2.0083
================================= ========== ========== =========== ===========

Slacks are in ns. With views written under the old method the timebase row
read 3.8087 on the views, 46 ps pessimistic, since the writer had sped up a
gate of the incrementer whose inputs come from one register.

``make check_timing_flat`` on the rebuilt layouts, over the same 3,372 paths
at each corner, gives:

====== ============== ============= ============= =============
Corner Setup, before  Hold, before  Setup, after  Hold, after
====== ============== ============= ============= =============
slow   +32 ps         +106 ps       -9 ps         +10 ps
typ    +21 ps         +67 ps        -8 ps         +9 ps
fast   +14 ps         +42 ps        -8 ps         +8 ps
====== ============== ============= ============= =============

The gap is the model's slack less the flat slack. The worst path is now
``bcast_out_cfg_data[0]`` from tile 0 to tile 1 (hold) and from tile 2 to
tile 3 (setup).

4 Not done
==========

The other two changes that the gap first suggested were not made, because
the split above rules them out as its cause. The west inputs keep their
minimum input delay of -0.9 ns, derived from the specification's clock
limits, so that hold is met in any top that meets those limits. Its
price, about 2.3 ns of delay cells on each west input at the slow corner, is
kept. No RTL was changed. Flat timing with inputs timed together was not
kept as a second check.
