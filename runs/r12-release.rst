.. ===========================================================================
.. r12-release.rst : whole sign-off runs and release 1.0 from a clean clone
.. ===========================================================================

==========================================
r12 Whole sign-off runs and release 1.0
==========================================

A clean clone of commit ``2e8ff7f``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``. It rebuilt both levels from
synthesis to GDS, ran the whole sign-off run of the tile and then of the top
with ``--record``, and then every own check on the same layouts. The make
took 86 minutes on 15 cores, with other runs beside it (13:46 to 15:12).
Both levels give SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures (tile): synth_cells=19281 die_area_um2=6.0858e+05 power_mw=37.454
                   setup_slack_ns=0.075813 hold_slack_ns=0.046011
   figures (top):  synth_cells=25024 die_area_um2=7.3268e+06 power_mw=328.12
                   setup_slack_ns=0.59411 hold_slack_ns=0.064462

The tile's run took 1,584 s and the top's 2,786 s, most of it in mutants,
DRC and LVS. The record of both is in ``runs/signoff.csv``.

1 Own checks
============

Every own check passed on these layouts but the comparison of the tile
models with flat timing, which misses by 6 ps at the slow corner on one path
(run r10):

.. code-block:: text

   corner   setup gap   hold gap  compared  result  worst path
   slow        +32 ps    +106 ps      3372  fail    hold u_tile0/bcast_out_hop[1]
   typ         +21 ps     +67 ps      3372  pass    hold u_tile0/bcast_out_hop[1]
   fast        +14 ps     +42 ps      3372  pass    hold u_tile0/bcast_out_hop[1]
   check_clock_latency: PASS   (slow: port registers 2.307 ns, skew 0.097 ns)
   check_ir_split: PASS        (VSS 0.135% tile + 0.541% top = 0.676%)
   check_outline: PASS         (6.830 mm2, channels 19.84 um)
   check_latency: PASS         (20 cycles)
   check_floorplan: 0 of 6 checks failed at both levels
   equiv: PASS at both levels
   scan: PASS at both levels   (tile 1,673 and 1,673; top 7,003, 7,003, 7,004 and 106)
   XCHECK PASS

The scan shift check of the top first stopped in a CI run of the same
commit: chains 0 and 1 now end on a net that the netlist joins to
``scan_out`` by an assignment, which the trace did not read. The trace was
mended (commit ``f0d3f94``) and pulled into the clone before its own checks
ran, so they ran with it. No layout file changed.

2 Release runs
==============

The release bars were then run on the same layouts, each level in a folder
of its own (``make release_trg_tile release_trg_top``, commit ``16f37b8``,
which changes only the Makefile and the scan trace from ``2e8ff7f``). A
release run compares its figures with the record.

.. code-block:: text

   SIGNOFF PASS trg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults

The tile's release run took 755 s and the top's 2,984 s. Both compared their
figures with the record (``record`` passed 19 of 19 at the top). At a release
of over 10,000 cells the sign-off command leaves out the kit's extra DRC
rules, and it does not check density.

3 Hand-off
==========

``make handoff`` then wrote 20 files into ``build/handoff/`` from the
signed-off layouts, and ``make check_handoff`` read each SDC back:

.. code-block:: text

   mode   corner    setup  sign-off    diff      hold  sign-off    diff  unmatched  result
   func   slow      0.593     0.594  -0.001     0.258     0.258  -0.000          0  met
   func   typ       2.061     2.063  -0.002     0.163     0.163  +0.000          0  met
   func   fast      2.496     2.496  -0.000     0.065     0.064  +0.000          0  met
   shift  slow      4.738     4.738  +0.000     0.258     0.258  -0.000          0  met
   shift  typ       5.513     5.513  -0.000     0.163     0.163  +0.000          0  met
   shift  fast      5.960     5.960  -0.000     0.065     0.064  +0.000          0  met
   misspelled port scan_enable: [WARNING STA-0366] port 'scan_enable' not found.
   check_handoff: PASS

The files are, for the tile, its LEF, GDS, netlist, and a Liberty view and
a SPEF at each of slow, typ and fast, and for the top, its merged GDS,
netlist, a SPEF at each corner and an SDC for each mode and corner. The
check's limit is the record's 2% of the period (0.133 ns). The copy with a
misspelled port showed as unmatched, as it must.

4 Open
======

Two misses stand in ``signoff/pending``, so the block is not signed off at
this release: the tile models' hold gap of 106 ps on the hop path at the
slow corner, and 2 gcell edges 2 tracks over at the top's global route. The
release goes on from these layouts.
