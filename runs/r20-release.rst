.. ===========================================================================
.. r20-release.rst : whole sign-off runs and release 1.3 from a clean clone
.. ===========================================================================

==========================================
r20 Whole sign-off runs and release 1.3
==========================================

A clean clone of commit ``d5b2c24``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``. It rebuilt the tile and release
1.2's top from RTL to GDS, grafted the holdoff ECO onto the top's final
database, ran the whole sign-off run of the tile and then those of the top
and of the ECO side by side, each with ``--record``, and then every own
check on the three layouts. The make took 101.0 minutes on 15 cores (13:42
to 15:23), beside a CI rehearsal for its first 40 minutes. The three
configurations give SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS trg_top_holdoff: 31 passed; not applicable: rebuilt, faults, record
   figures (ECO): synth_cells=27494 cell_area_um2=8.8206e+05 power_mw=329.94
                  setup_slack_ns=0.16365 hold_slack_ns=0.043907 timed_endpoints=48590
   frozen (ECO):  cells_added=693 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1521

1 Release 1.2 rebuilt
=====================

The tile and release 1.2's top came out byte for byte as in run r18. Their
SHA-256 sums are listed below, with the ECO's layout, which is the same as
the working tree's build of the same commit (run r19).

.. code-block:: text

   c62d7102139a42a95817beafa96a6dfc8a62e2c664a36e03ad3cb719d634438e  trg_tile/final.def
   25e9b56f12a9d77eb86fbc915268a5b28e7bb03b9ed34e8f21cf2ca8cc37da2f  trg_tile/final.gds
   8ab0699d6c83619bb254fa3359a1342cbc2eed28275d1590f094ea1cfa5ab837  trg_top/final.def
   3b58a10d8ab4ada855a71b9266f36302724d4ed9a6ca805e2443d2eb3c0756fe  trg_top/final.gds
   7e3d20ecb1fb38230b211ed8d328dfe63f44536781b44188e2dab9f1c6ba90a6  trg_top_holdoff/final.def
   b8b936923f4e6fb9eb80d9047cd71ae409e210292540bdea72d6a61e54537235  trg_top_holdoff/final.gds

The tile's netlist and its LEF and three Liberty views have release 1.1's
sums as well, and the tile's and the top's figures in ``runs/signoff.csv``
did not change. The ECO's 17 figures were written there for the first time.

2 Own checks
============

Every own check passed on the three layouts. Those of the ECO top are
below, and those of the release top are run r18's.

.. code-block:: text

   corner   setup gap   hold gap  compared  result
   slow         -9 ps      +9 ps      3372  pass
   typ          -9 ps      +9 ps      3372  pass
   fast         -8 ps      +8 ps      3372  pass
   check_timing_flat: PASS
   check_clock_latency: PASS   (slow: port registers 2.427 ns, skew 0.088 ns;
                                tile pins 1.563 ns, spread 0.003 ns)
   check_ir_split: PASS        (VSS 0.135% tile + 0.447% top = 0.582%)
   check_outline: PASS         (6.919 mm2, channels 19.84 um)
   check_latency: PASS         (20 cycles)
   check_floorplan: 0 of 6 checks failed (utilization 61.63% at placement)
   equiv: PASS                 (ECO netlist against the patched RTL)
   scan: PASS                  (7,152, 7,184, 7,148 and 194)
   XCHECK PASS, scan_mode: PASS (113 clock gates), holdoff_counter: PASS
   signoff: PASS

3 Mutants and coverage
======================

The ECO's whole run gives the figures below on the default draw, and seeds
2 and 3 were drawn on the working tree's build of the same patched copy
(run r19, ``--only lock,design,bench,coverage,mutants --seed N``). The first
figure of each pair counts the scan mode test, which stands as an extra
bench, and the second the design's benches alone, which is what binds at a
release.

======= ================ ================ ================
Draw    All (bar 26/30)  Control (14/20)  Lines, branches
======= ================ ================ ================
default 29/30, 28/30     20/20, 20/20     99.85%, 99.52%
seed 2  27/30, 26/30     19/20, 19/20     99.85%, 99.52%
seed 3  28/30, 28/30     18/20, 18/20     99.85%, 99.52%
======= ================ ================ ================

The draws took in the holdoff's own logic: ``holdoff_busy`` inverted and a
``held`` bit inverted (seed 2), and the HOLDOFF decode of the merge
configuration inverted (seed 3), each caught. Every survivor is of a kind
that runs r11, r16 and r18 give: registers without reset that the reset
flushes, the 2^32-cycle timebase compare, the read pass's ``request_seen``
and ``ready``, the deskew gate's ``waiting_marks[0]``, and on the default
draw ``held_count[2]`` inverted, now a bit of the five-bit counter, which
shortens a held write by 4 edges. Release 1.2's seed 3 survivor
``is_common_shadow`` stuck at 1 is not drawn, since the patch rewrote that
expression.

4 Power
=======

The power check gives 329.94 mW for the ECO top, against 329.70 mW for
release 1.2's, with each tile counted at its own run's 37.45 mW. On the
functional workload, in which H is 0, the holdoff logic adds 0.24 mW. The figure is an estimate, since the
SRAMs are counted from their Liberty views.

5 Release runs
==============

The release bars were then run on the same layouts, each configuration in a
folder of its own. The tile's ran after its sign-off run (12.9 minutes),
and the top's and the ECO's side by side once theirs had ended, beside the
make's own checks (``make -j 2 release_trg_top release_trg_top_holdoff``).

.. code-block:: text

   SIGNOFF PASS trg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS trg_top_holdoff: 32 passed; not applicable: rebuilt, faults
   record: 16 of 16 (tile), 19 of 19 (top), 19 of 19 (ECO)
   mutants (ECO): 28 of 30, 20 of 20; coverage (ECO): 99.849% lines, 99.525% branches
   mutants (top): 28 of 30, 20 of 20; mutants (tile): 26 of 30, 18 of 20

The top's and the ECO's release runs took 52.1 minutes side by side. The
release runs count the design's benches alone, and the ECO's release
survivors are those of the top's (run r18).

6 Hand-off
==========

``make handoff`` wrote the views from the tile and the ECO top, 20 files
with a manifest, and ``make check_handoff`` passed. The read-back of the
ECO top's SDC gives sign-off's slack within 2 ps in every mode and corner:

.. code-block:: text

   mode   corner    setup  sign-off    diff      hold  sign-off    diff  result
   func   slow      0.164     0.164  +0.000     0.338     0.338  +0.000  met
   func   fast      2.425     2.427  -0.002     0.044     0.044  -0.000  met
   shift  fast      6.021     6.021  +0.000     0.044     0.044  -0.000  met

7 Continuous integration
========================

``.ci/run`` on a clean clone of ``9940f41``, with an empty HOME and nothing
else running, passed (EXIT 0) in 24.2 minutes. It now also builds the
patched copy, runs its tests and its benches with coverage and mutants,
grafts the ECO, and runs the ECO's early, layout, floorplan, equivalence
and scan shift checks. Run beside this run's make, on ``d5b2c24``, it took
38.7 minutes.

8 Not run or open
=================

The kit's extra DRC rules and the density check are left out at this size,
as at release 1.2. A memory test started within a holdoff has no bench case.
The counter bench runs on the RTL only.
