.. ===========================================================================
.. r10-closure.rst : violations at N = 6 worked by class
.. ===========================================================================

====================================
r10 Closure at N = 6, class by class
====================================

With the outlines of run r08 and the routing of run r09, both levels were
judged by sign-off runs of every layout check (``signoff run ... --only``
with the layout, timing and electrical checks, out folders
``trg_tile.layout1`` to ``trg_top.layout4``), and by the project's own
checks. Each class of violation is below, with the failing lines, the cause,
the fix and the figures before and after. The whole runs that close the work
are in run r12.

Setup
=====

The tile met setup from its first layout at N = 6. At the top, once the flow
read sign-off's Liberty copies (see Hold), the long reset net from the
``clk_acq`` reset synchronizer to tile 3 missed by 8 ps at the slow corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.008114 ns (at least 0),
        u_acq_reset.stage2$_DFF_PN0_/Q to u_tile3/rst_acq_n

The flow read the same path with 0.22 ns to spare. The net runs 3.8 mm
through 16 buffers, and sign-off takes the slow corner's capacitance at 1.12
times the nominal that the flow extracts. The top now repairs setup with
0.30 ns in hand.

Hold
====

The top's first sign-off timing at N = 6 missed hold at the fast corner on an
input from the notch pins to feeder 2:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.026756 ns (at least 0),
        smp_ch2_data[2] to u_feeder2.sample_data[2]$_DFF_PP0_/D

The route stage had read +0.023 ns. A hold margin of 0.10 ns left -0.0099 ns
on smp_ch2_data[13]. The cause was the Liberty files: the flow read the kit's
(standard cells revision 0.1.4) and sign-off the flow platform's copies
(revision 0.1.3, and a modified 64x64 SRAM view). With the platform's copies
in the flow, an ECO stage (``flow/trg_top/eco.tcl``) repairs hold once more
on the routed database's own extraction, at both corners.

Slew, capacitance and fanout
============================

The first ECO stage, timed at the fast corner alone, put a hold buffer on the
net of a top port:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_ch0_data[103]

The ECO stage now holds the nets of the input ports untouched, so hold
buffers go behind the input buffers, and times both corners.

Grid
====

With 2 um TopMetal1 straps (run r09), the 2 um Metal5 stripes over the SRAMs
crossed them with no room for a TopVia1 array:

.. code-block:: text

   fail connected/VDD: 1036 pins and shapes are cut off: u_log.u_high_sram.u_macro/VDDARRAY!, ...
   fail connected/VSS: 1018 pins and shapes are cut off: u_log.u_high_sram.u_macro/VSS!, ...

The SRAM stripes are now 3 um wide, as the tile's Metal5 straps are, and
take a three-cut array at each crossing.

Crossings and equivalence
=========================

The first balanced chains put the top's share of chains 0 and 1 ahead of
tile 0. The synthesized netlist drives the tiles' scan inputs from the ports,
so equivalence found two tile inputs changed, and the static crossing of
``scan_in`` no longer matched:

.. code-block:: text

   fail macros: 2 of 5980 macro inputs differ from the synthesised netlist: u_tile0/scan_in[0], u_tile0/scan_in[1]
   fail static/scan_in: scan_in: matches no crossing that an earlier entry has not taken

Those flops now follow tile 3, on the way back along the north band to the
west edge, and both checks pass.

IR drop and clocks
==================

Neither class failed. The static drop is 0.164% at the top with 2 um straps
and 0.174% in the tile, against 1.5% each. The sign-off clock checks pass at
both levels.

Tile models against flat timing
===============================

The project's flat-timing check compares the slack of every path through a
tile pin on the tile's Liberty views with flat timing of the whole block.
One path misses at the slow corner:

.. code-block:: text

   corner   setup gap   hold gap  compared  result  worst path
   slow        +32 ps    +106 ps      3372  fail    hold u_tile0/bcast_out_hop[1]
   typ         +21 ps     +67 ps      3372  pass    hold u_tile0/bcast_out_hop[1]
   fast        +14 ps     +42 ps      3372  pass    hold u_tile0/bcast_out_hop[1]

The path runs from ``u_tile0/u_bcast.hop_q[0]`` through the hop increment
and the output buffer of tile 0, then through the input buffer and four hold
delay cells of tile 1 to ``u_tile1/u_bcast.hop_q[1]``. It holds about 2 ns of
tile 0's clock and logic and 2.4 ns of tile 1's delay cells at the slow
corner, and has 3.39 ns of hold slack. About half of the gap is on each
side: the view's arc from the clock to ``bcast_out_hop[1]`` reads 2.02 ns
where flat timing reads 1.96 ns, and its hold arc on ``bcast_in_hop[1]`` is
about 50 ps more lenient than the derated path behind it. At N = 8 the same
path was 91 ps apart. Views written without derates were tried, and put 2,380
pins outside the bound, so the derated views stay. The miss is listed in
``signoff/pending``.

Before and after
================

The table below gives each class at its first failing run and at the layout
that the whole runs of r12 judge.

=============================== ================= =================
Class                           Before            After
=============================== ================= =================
Setup, top, slow                -0.008 ns         +0.860 ns
Hold, top, fast                 -0.027 ns         +0.039 ns
Setup, tile, slow               +0.101 ns         +0.076 ns
Hold, tile, fast                +0.052 ns         +0.046 ns
Port buffers, top               1 port            0
Grid, SRAM supply pins          2,054 cut off     0
Equivalence, tile scan inputs   2 changed         0
IR drop, tile and top (r06)     0.168%, 0.233%    0.174%, 0.164%
Models against flat, slow hold  104 ps            106 ps (open)
=============================== ================= =================

The tile's figures moved when the flow took sign-off's Liberty copies, which
put the tile at +0.076 ns setup. Not judged in these runs: the benches,
coverage and mutants, DRC, LVS and power, which the whole runs of r12 hold.
