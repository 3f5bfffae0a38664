.. ===========================================================================
.. r23-recovery.rst : power and area recovery, class by class
.. ===========================================================================

=================================
r23 Power and area recovery runs
=================================

Each change below names the class of run r22's breakdown that it recovers.
Every layout was built through the eco stage with 8 threads, and its hold
and area were read from the final layout. Power was read from sign-off
power runs, the top's beside a tile run of the same build, and is the top's
figure plus four times the tile's. Runs B to H are the steps in order; each
keeps the changes before it unless the table says otherwise.

1 Runs
======

The runs and what each one decided are listed below.

===== ============================================== ============================================
Run   Change                                         Outcome
===== ============================================== ============================================
B     tile budgets -0.4 ns from the clock plan       tile hold cells 1,097 to 533; the tile's
                                                     abstract refused the layout: port registers
                                                     0.125 ns from their mean, since the tree
                                                     builder spent up to 0.20 ns of skew
C     tile tree without skew on purpose, Metal2      tile 565 clock buffers (768), 36.35 mW
      held back 55%, shared ties, tile latency       (37.45); top ties 2,465 to 328; top
      from the tile's views                          registers at the tile ports +0.12 to +0.36 ns
                                                     (+0.23 to +0.61 ns in r22)
D     parasitics fitted to sign-off, margins from    top setup repair at 0.08 ns; top hold cells
      the fit                                        4,388 (4,215 in r22), since the fitted fast
                                                     corner reads 12% less capacitance
E2    tile placer's repair passes left to the        tile 399,230 um2, 457 hold cells, 36.58 mW,
      repair after placement, tile rows sized for    sign-off setup +0.162 ns, hold +0.065 ns;
      67.5%, tile route stage on the rules'          top 888,540 um2 and 5,421 hold cells with
      estimate; the same at the top                  its placer's repair off, which was taken back
F-F3  SRAM taps set again on routed parasitics       the taps reach 1.0 ns of the 1.40 ns advance;
                                                     taps ahead of the branch delays went 0.6 to
                                                     1.2 ns wrong on their new wires, taken back
G     top without the second setting of the taps     tree latencies 2.6 to 4.0 ns, setup -0.404 ns
                                                     in the flow, rejected
H     the taps set again from the branch root        top 875,300 um2, 5,194 hold cells, 181.91 mW,
                                                     sign-off setup +0.834 ns, hold +0.075 ns;
                                                     17 scan enable pins over the slew limit
H2    the limits repaired on the extraction with     electrical check passes
      the scan enable case lifted
===== ============================================== ============================================

The top placer's repair passes added 69,000 um2 at half-spread places in
r22. Without them the repair after placement inserted 6,110 buffers on 2,116
nets and setup repair 2,112 more, so the top's limit buffers are needed
where they are, and the top keeps its placer's passes. The tile's repair
buffers fell from 27,817 to 21,308 um2 without them.

2 Classes before and after
==========================

The classes of the breakdown are given below for run r22 and the last
layouts (tile of E2, top of H), as cells, um2 and mW.

====================================== ======================== ========================
Class                                  r22                      E2 / H
====================================== ======================== ========================
Tile: hold cells                       1,097 / 16,103 / 0.581   457 / 7,261 / 0.385
Tile: sample input padding             409 / 6,267 / 0.550      260 / 4,166 / 0.370
Tile: west input padding               432 / 6,485 / 0.030      192 / 3,014 / 0.015
Tile: reset padding                    247 / 3,213 / 0.001      1 / 16 / 0
Tile: clock network                    776 / 10,961 / 7.392     522 / 8,578 / 6.508
Tile: repair buffers                   3,750 / 27,817 / 1.776   2,930 / 21,308 / 1.081
Tile: all cells                        24,360 / 412,453 / 37.45 23,204 / 399,228 / 36.58
Top: tie cells                         2,465 / 17,890 / 0       328 / 2,380 / 0
Top: hold cells                        4,215 / 48,239 / 2.902   5,194 / 54,940 / 3.285
Top: SRAM data input padding           726 / 9,253 / 0.508      1,454 / 13,909 / 0.701
Top: sample input padding              986 / 12,262 / 1.536     996 / 12,478 / 1.615
Top: feeder scan padding               860 / 9,339 / 0.403      788 / 8,687 / 0.415
Top: tile output padding               519 / 6,087 / 0.092      532 / 7,136 / 0.100
Top: repair buffers                    9,416 / 75,501 / 8.367   9,218 / 70,283 / 9.225
Top: clock network                     2,339 / 46,601 / 21.073  2,304 / 47,998 / 21.142
Top: all cells                         45,769 / 888,031 / 180.9 44,303 / 875,300 / 181.9
Power, top and four tiles              330.67 mW                328.21 mW
====================================== ======================== ========================

3 What held and what did not
============================

The tile met its targets. Its hold padding fell because the west inputs now
need 0.4 ns where the outer limits asked 0.9 ns, and the reset and sample
inputs 0.4 ns where they asked 0.6 ns. Its balanced tree takes 254 fewer
clock buffers and 0.88 mW less in all.

The top did not. Its hold cells grew, although its hold margin fell from
0.10 to 0.05 ns, because the flow now reads the fast corner as sign-off
does, with 12% less capacitance than release 1.3's flow took. The largest
class, the SRAM data inputs, grew because the SRAM taps reach only 1.0 ns of
the 1.40 ns advance once routed: the tap buffer's own delay across its four
macros, read on the routed extraction, leaves no tree buffer early enough,
and taps moved ahead of the branch delays, at the clock port, gained long
wires whose delay the setting could not see. Three attempts (D, E2 and H)
are listed with their figures in ``signoff/pending`` for the top's cell
area, power and hold cells.

The power asked 7.7 mW, and the changes returned 2.5 mW, 3.5 mW of it in the
tiles. The top's registers take 47 mW and its clock network 21 mW. The
feeders' word registers, which load every second cycle, have no clock gate;
gating them is an RTL change that this release does not make.

4 Checks
========

``make check_hold_cells`` passes the tile (457 against 548) and, with a
limit of 400 given on the command line, fails it (``hold cells 457, limit
400: MISSED``, exit 1). The top's clock check fails on the r22 top (its
port registers 0.608 ns late against 0.60 ns) and passes on H (``top
registers at tile ports, late 0.344 ns``). The tile models agree with flat
timing within 60 ps at every corner on H2 (9 ps in release 1.3), on the
broadcast paths between tiles; the cause of the larger gap was not traced.

5 Not run
=========

The bench, coverage, mutants, DRC, LVS and IR drop were not run on these
layouts; the whole sign-off run of the release is run r24.
