.. ===========================================================================
.. r22-fold-baseline.rst : holdoff folded into the RTL, baseline and breakdown
.. ===========================================================================

====================================================
r22 Holdoff folded into the RTL, baseline, breakdown
====================================================

1 Fold
======

Release 1.3's patches were applied to ``rtl/``, ``model/``, ``tests/`` and
``tb/`` (commit ``acb5b71``), and the cases were written again by the
generator. The folded ``rtl/`` is byte for byte the patched copy that make
built from commit ``37991fd`` (``diff -r`` finds no difference), and the
case folders are the patched copy's. The equivalence check then proved the
folded top's synthesized netlist equal to the patched copy's RTL, with that
copy's sources given as the reference:

.. code-block:: text

   make equiv LEVEL=trg_top STAGE=synth RTL="<patched copy>/rtl/*.sv"
   EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
   register by register ... boxes, compared at their pins alone: 22

``make test`` passed on the folded tree: 66 model tests, the committed cases
against the generator, the four-state reset check, both scan mode tests and
the counter bench (``counter_test: PASS``). The sign-off lock check passes
with the counter bench in ``tb/`` (3 of 3 items).

2 Baseline
==========

The folded design was then built once with release 1.3's flow settings
unchanged (8 threads): the tile in 1.0 minute and the top in 2.3 minutes.
The tile is release 1.3's, byte for byte (``final.def`` c62d7102...,
``final.gds`` 25e9b56f...). The top was measured by the sign-off command
(``--only lock,design,size,placement,routing,parasitics,slack,clocks,
electrical,power,ir``, out ``build/signoff/base_top``), and the tile's power
by a power run of its own:

.. code-block:: text

   base_top:  synth_cells=27494 cell_area_um2=8.8803e+05 power_mw=180.85
              setup_slack_ns=0.28009 hold_slack_ns=0.043194 die_area_um2=7.43e+06
   trg_tile:  cell_area_um2=4.1245e+05 power_mw=37.454
              setup_slack_ns=0.075813 hold_slack_ns=0.046011

The sign-off command counts each tile of the top at 0 mW unless the tile's
whole run is in the same build, so the baseline's power is the top's 180.85
mW and four tiles at 37.454 mW, 330.67 mW in all (release 1.3, run r20:
329.94 mW). The top's cells take 888,031 um2 against the ECO layout's
882,063 um2.

3 Breakdown
===========

``scripts/breakdown.py`` sorts every cell of a final layout by purpose, and
every hold cell (a cell that hold repair added, or any delay cell) by the
source and the sink of the chain that it stands in, and sums the instance
power of the sign-off power check. Its totals equal the sign-off figures
(412,453 um2 and 37.454 mW for the tile). The cell area by purpose is given
below.

=================== ========== ========== =========== ===========
Purpose             Tile um2   Tile mW    Top um2     Top mW
=================== ========== ========== =========== ===========
Flip-flops          212,653    24.056     527,346     47.560
Logic               143,673    3.650      166,743     3.344
Repair buffers      27,817     1.776      75,501      8.367
Hold cells          16,103     0.581      48,239      2.902
Clock buffers       10,714     7.374      43,711      20.341
Tie cells           0          0          17,890      0
Antenna diodes      1,246      0          6,102       0
Clock gates         247        0.018      2,498       0.240
SRAMs                                     1,000,359   98.101
=================== ========== ========== =========== ===========

The repair buffers of the top are mostly those that the placer's own repair
passes insert for the slew, load and fanout limits during global placement
(7,771 cells, 60,392 um2, 5.49 mW), and the tie cells are one for each
constant pin of a macro (2,048 on the feeder SRAMs' mask pins). Power by
group is given below.

=================== ========== ==========
Group               Tile mW    Top mW
=================== ========== ==========
Clock network       7.392      21.073
Registers           24.056     47.560
Logic               6.006      14.120
SRAMs                          98.101
Tiles (4 x tile)               149.816
=================== ========== ==========

The hold cells by class are listed below, source to sink, with the largest
classes first.

=============================================== ====== ======== =======
Class                                           Cells  um2      mW
=============================================== ====== ======== =======
Tile: sample inputs to registers                409    6,267    0.550
Tile: broadcast inputs to registers             432    6,485    0.030
Tile: reset input to register resets            247    3,213    0.001
Tile: scan inputs to scan flops                 9      138      0
Top: sample inputs to registers                 986    12,262   1.536
Top: feeder registers to scan inputs            860    9,339    0.403
Top: feeder registers to SRAM data inputs       726    9,253    0.508
Top: tile outputs to registers                  519    6,087    0.092
Top: logic to registers                         262    3,413    0.330
Top: other scan paths (regs, merge, log, ctrl)  650    5,513    0.007
Top: registers to SRAM BIST inputs              62     827      0
Top: other                                      150    1,545    0.026
=============================================== ====== ======== =======

4 What each class can return
============================

The estimates below decided the order of the changes.

- Repair margins (top setup 0.30 ns, hold 0.10 ns): the repair that the
  margins alone ask, and the share of every top hold class that the 0.10 ns
  margin pads, about half.
- The placer's limit buffers (60,392 um2, 5.5 mW): those that the repair
  after placement, on the final places, would not need.
- Tile port budgets (-0.9 ns west, -0.6 ns south and reset): most of the
  tile's 1,097 hold cells, 16,103 um2 a tile, and 0.55 mW a tile in the
  sample inputs.
- Tie cells: shared by up to eight neighbouring pins, about 2,100 cells and
  15,000 um2 of the top.
- Clock network: the tile's tree spent up to 0.20 ns of skew on timing with
  768 buffers; a balanced tree needs fewer. The top's branch delays follow
  the tile's latency, which the top took as a fixed 0.93 ns.
- SRAM data inputs under the 1.40 ns advance (726 cells): the hold margin
  part only, since no register is clocked early in this release.

5 Not run
=========

The tile's whole sign-off run, the top's bench, coverage, mutants, DRC and
LVS were not run on the baseline, since its layouts are release 1.3's tile
and a top built from the same RTL with the same settings.
