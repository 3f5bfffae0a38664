.. ===========================================================================
.. r08-sizing.rst : N = 6 and the outlines at the utilization targets
.. ===========================================================================

===========================================
r08 Sizing at N = 6 and the outline targets
===========================================

At N = 8 both levels passed sign-off (r06), but the tile placed at 69.9%
against 68% and the top at 63.6% against 62%. With the measured areas the
outline targets can not all be met at N = 8, so N was set back to its planned
value of 6 and both outlines were sized again from measured areas. This is a
change of the RTL after the freeze (the default of ``N`` in ``trg_tile.sv``),
made for the outline.

Measured areas
==============

The tile was synthesized and placed at N = 6 and N = 7 on the same 173-row
core (``make synth floorplan place LEVEL=trg_tile [N=7]``). Placed areas are
after placement and its repair, before the clock tree, from
``reports/place_summary.rpt``. The N = 8 figure is the one of run r02. The
synthesized area counts every flip-flop as the scan flip-flop it becomes.

===== ========== ===================== ================
N     Cells      Synthesized, scan     Placed
===== ========== ===================== ================
6     19,181     361,512 um2           399,444 um2
7     20,386     380,961 um2           419,556 um2
8     21,586     see r01               about 442,000 um2
===== ========== ===================== ================

The top's own logic does not depend on N. It synthesizes to 25,000 cells
(536,994 um2, or 649,196 um2 with scan flip-flops) and places at
725,087 um2 on the first outline. The 18 SRAMs take 1,000,359 um2 from their
LEF sizes (16 x 784.48 x 64.36 um and 2 x 702.83 x 136.97 um), against the
0.78 mm2 of the estimates.

Outline by N
============

The outline that each N needs follows from these areas. The tile is 920 um
wide with a core 910.4 um wide and margins of 3.78 um above and below, and is
sized for exactly 68%. The top core is then sized for 62% over the four
tiles, the SRAMs and its cells, in a 3,900 um wide box with a 5 um margin and
the 1,910 x 260 um notch.

===== ============== ============== ============= =================
N     Tile core      Tile die       Top height    L outline
===== ============== ============== ============= =================
6     587,418 um2    600,567 um2    1,849.1 um    6.715 mm2
7     616,994 um2    630,455 um2    1,898.7 um    6.908 mm2
8     650,000 um2    663,809 um2    1,954.0 um    7.124 mm2
===== ============== ============== ============= =================

N = 8 is over the 7 mm2 limit. N = 7 fits under it by 1.3% before the clock
tree and routing grow the top, and its tile is over the 620,000 um2 goal of
the tile's limits. N = 6 leaves 4% and meets both, so N = 6 is used.

Outlines chosen
===============

The floorplan scripts were set to the measured growth from synthesis to
placement: +10.5% over the scan-counted area in the tile, and a factor of
1.35 on the synthesized area at the top, aimed at the middle of each band
and rounded up to whole rows. The first top floorplan, with the old factor
of 1.30 and a target of 62%, placed at 62.43% and failed the utilization
check, which is the check's failing input.

======== =================== ================ ============== ============
Level    Die                 Die area         Placed         Band
======== =================== ================ ============== ============
trg_tile 920 x 661.50 um     608,580 um2      67.12%         67% to 68%
trg_top  3,900 x 1,878.66 um 7,326,774 um2    61.59%         61% to 62%
======== =================== ================ ============== ============

The L outline of the top is 6.830 mm2.
