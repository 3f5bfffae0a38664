.. ===========================================================================
.. r01-first-synthesis.rst : first synthesis and the choice of N
.. ===========================================================================

========================================
r01 First synthesis and the choice of N
========================================

The tile was synthesized at N = 3, 6 and 8 and the top once, with its tiles
as black boxes, at the slow corner (1.08 V, 125 C) with the technology LEF
for wire estimates. The counts below come from ``make synth`` and the cell
count report (``build/<level>/reports/synth_count.rpt``); N = 3 comes from a
trial synthesis with ``make synth LEVEL=trg_tile N=3`` into a scratch build.

======= ======== ========== ======= =============================
Level   N        All cells  Flops   Area with scan flops (um2)
======= ======== ========== ======= =============================
tile    3        15,579     2,908   302,000
tile    6        19,181     3,346   361,500
tile    8        21,586     3,638   400,440
top     (tiles)  25,018     7,730   649,183
======= ======== ========== ======= =============================

The block total is four tiles plus the top:

===== ================= ================================
N     Total cells       Against the planned 118,000
===== ================= ================================
3     87,334            -26%
6     101,742           -14%
8     111,362           -6%
===== ================= ================================

N is set to 8, the value within 3 to 8 that brings the total nearest the
planned size. The tile's default parameter, the reference model's default
and the generated test cases follow (commit "Set N to 8 from the first
synthesis"). The larger tile grows from 635.04 um to 703.08 um in height at
the same 920 um width (``flow/trg_tile/config.tcl``), and the top's outline
grows with it.

The top's own units came in below their estimates (merge 12,054 cells
against 15,000), which is why the total stays under 118,000 even at N = 8.
No logic was added to reach a size.
