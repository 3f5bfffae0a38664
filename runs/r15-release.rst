.. ===========================================================================
.. r15-release.rst : whole sign-off runs and release 1.1 from a clean clone
.. ===========================================================================

==========================================
r15 Whole sign-off runs and release 1.1
==========================================

A clean clone of commit ``289c9f1``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``. It rebuilt both levels from RTL to
GDS, ran the whole sign-off run of the tile and then of the top with
``--record``, and then every own check on the same layouts. The make took
68.6 minutes on 15 cores with nothing else running (20:05 to 21:14). Both
levels give SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures (tile): synth_cells=19281 die_area_um2=6.0858e+05 power_mw=37.454
                   setup_slack_ns=0.075813 hold_slack_ns=0.046011
   figures (top):  synth_cells=25024 die_area_um2=7.3268e+06 power_mw=328.12
                   setup_slack_ns=0.59411 hold_slack_ns=0.064462

The tile's run took 1,160 s of mutants and the top's 2,466 s, since the
mutants now also run the scan mode tests (run r14). Both layouts are byte
for byte those of run r12, so every figure that ``runs/signoff.csv``
records came out as before, and the file did not change. The top is timed
on the tile views of run r13.

1 Own checks
============

Every own check passed on these layouts:

.. code-block:: text

   corner   setup gap   hold gap  compared  result  worst path
   slow         -9 ps     +10 ps      3372  pass    hold u_tile0/bcast_out_cfg_data[0]
   typ          -8 ps      +9 ps      3372  pass    hold u_tile0/bcast_out_cfg_data[0]
   fast         -8 ps      +8 ps      3372  pass    setup u_tile0/bcast_out_cfg_data[0]
   check_timing_flat: PASS
   check_clock_latency: PASS   (slow: port registers 2.307 ns, skew 0.097 ns)
   check_ir_split: PASS        (VSS 0.135% tile + 0.541% top = 0.676%)
   check_outline: PASS         (6.830 mm2, channels 19.84 um)
   check_latency: PASS         (20 cycles)
   check_floorplan: 0 of 6 checks failed at both levels
   equiv: PASS at both levels
   scan: PASS at both levels   (tile 1,673 and 1,673; top 7,003, 7,003, 7,004 and 106)
   XCHECK PASS
   scan_mode: PASS             (8 clock gates in the tile, 87 at the top)
   signoff: PASS

The tile models therefore agree with flat timing at every corner, which the
specification's hand-off condition asks for, and their row is out of
``signoff/pending``.

2 Mutants and coverage
======================

The whole runs give these figures on the default draw. The first counts the
scan mode tests, which stand as extra benches, and the second the design's
benches alone, which is what binds at a release:

====== ================ ================ ================= =================
Level  All (bar 26/30)  Control (14/20)  Lines             Branches
====== ================ ================ ================= =================
tile   26/30, 26/30     18/20, 18/20     100%, 100%        100%, 100%
top    27/30, 26/30     19/20, 19/20     99.79%, 99.7%     99.29%, 98.6%
====== ================ ================ ================= =================

Seeds 2 and 3 of the top are in run r14.

3 Release runs
==============

The release bars were then run on the same layouts, each level in a folder
of its own (``make -j 2 release``, 21:17 to 22:04). A release run compares
its figures with the record and counts the design's benches alone:

.. code-block:: text

   SIGNOFF PASS trg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults
   record: 16 of 16 (tile), 19 of 19 (top)
   mutants (top): 26 of 30, 19 of 20; coverage (top): 99.689% lines, 98.571% branches

The tile's release run took 771 s and the top's 2,768 s. At a release of
over 10,000 cells the sign-off command leaves out the kit's extra DRC rules,
and it does not check density.

4 Hand-off
==========

``make handoff`` then wrote the views from the signed-off layouts, with the
tile views of run r13, and ``make check_handoff`` read each SDC back:

.. code-block:: text

   mode   corner    setup  sign-off    diff      hold  sign-off    diff  unmatched unannotated  result
   func   slow      0.593     0.594  -0.001     0.258     0.258  -0.000          0           0  met
   func   typ       2.061     2.063  -0.002     0.163     0.163  +0.000          0           0  met
   func   fast      2.496     2.496  -0.000     0.065     0.064  +0.000          0           0  met
   shift  slow      4.738     4.738  +0.000     0.258     0.258  -0.000          0           0  met
   shift  typ       5.513     5.513  -0.000     0.163     0.163  +0.000          0           0  met
   shift  fast      5.960     5.960  -0.000     0.065     0.064  +0.000          0           0  met
   misspelled port scan_enable: [WARNING STA-0366] port 'scan_enable' not found. Near it: scan_en.
   check_handoff: PASS

5 Open
======

One row stays in ``signoff/pending``: global routing of the top leaves 2
gcell edges 2 tracks over before detailed routing, beside the southwest
corner of feeder 0's upper SRAM, and detailed routing closes them with no
violation (run r09). The grid did not move in this release. The top's
default draw catches 26 of 30 mutants by the design's benches alone, at the
bar with no margin.
