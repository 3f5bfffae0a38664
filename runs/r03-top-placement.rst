.. ===========================================================================
.. r03-top-placement.rst : the top through placement and clock tree
.. ===========================================================================

=======================================
r03 Top through placement and clock tree
=======================================

The top was taken through ``make synth floorplan place cts LEVEL=trg_top``
with the N = 8 tile views of 06:26 (tile 920 x 703.08 um). The figures are
from ``build/trg_top/reports/<stage>_summary.rpt`` and the outline report;
utilization counts cells, SRAMs and tiles over the L-shaped core.

========== ======== ============ ========= ========= =============== ==============
Stage      Cells    Utilization  WNS (ns)  TNS (ns)  Hold (ns)       Overflow
========== ======== ============ ========= ========= =============== ==============
floorplan  24,890   61.4%        n/a       n/a       n/a             n/a
place      34,840   62.5%        +0.924    0         -0.68 (ideal)   1,485 edges
cts        38,885   63.5%        +0.446    0         +0.048, +0.044  2,691 edges
========== ======== ============ ========= ========= =============== ==============

Hold is given at the slow and fast corners. The worst setup paths after
the clock tree run from the reset synchronizer to the four tiles'
``rst_acq_n`` pins (+0.45 ns); the worst inside a unit are in the merge
(+1.17 ns at placement).

Three decisions came out of this run:

- The die is the bounding box (3,900 x 1,916.5 um, 7.47 mm2) and the notch
  is closed by a hard placement blockage and routing obstructions set back
  1 um from its inner edges; the L itself is 6.978 mm2. A polygon DIEAREA
  made the router mark every pin on the notch's inner edges (about 260
  violations at full size), so it was not used.
- The first scan order by plain columns crossed the tile row about 65
  times and caused 920 overflowing edges; ordering chain 2 to cross the row
  once brought that to 40.
- Metal5 straps over the open core failed in the grid generator (PDN-0179),
  so the grid is Metal1 rails and TopMetal1 straps, with Metal5 only in the
  SRAM macro grids and inside the tiles.

The clock tree met the plan's pin budget (tile clock pins at 1.79 ns, 4 ps
apart) and put the top's registers at the tile ports at 2.59 to 2.97 ns
against a tile port-register mean of 2.73 ns. The SRAM clock pins came out
0.37 to 0.88 ns ahead of their feeder registers; hold into the SRAMs took
2,085 hold buffers. Overflow was left for global routing to judge; most of
it is vertical demand in the 20 um tile channels (the log record bus
crossing the tile row) and in the west column beside feeder 0.
