.. ===========================================================================
.. r24-release.rst : whole sign-off runs and release 1.4 from a clean clone
.. ===========================================================================

==========================================
r24 Whole sign-off runs and release 1.4
==========================================

A clean clone of commit ``9105eef``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` in 36.1 minutes on 15 cores (20:46
to 21:22). It built the tile and the top from RTL to GDS, ran the whole
sign-off run of the tile and then of the top, each with ``--record``, and
then every own check. The tile gives SIGNOFF PASS. The top passes 29 checks
and leaves its goals open, as ``signoff/pending`` lists them, so it gives
SIGNOFF OPEN and release 1.4 is not signed off:

.. code-block:: text

   SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN trg_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record
   fail power_mw: 328.22 (at most 323) [open: ...]
   fail cell_area_um2: 8.7531e+05 (at most 8.3796e+05) [open: ...]
   figures (tile): cell_area_um2=3.9923e+05 power_mw=36.576 setup_slack_ns=0.16157 hold_slack_ns=0.065441
   figures (top):  synth_cells=27432 cell_area_um2=8.7531e+05 power_mw=328.22 setup_slack_ns=0.83415
                   hold_slack_ns=0.075203 die_area_um2=7.3415e+06
   signoff: PASS   (make signoff, every own check)

The layouts are those of run r23 byte for byte: the clone's ``final.def`` of
the top and of the tile have the SHA-256 sums ``80b0ce67...`` and
``b80846b8...``, as the working tree's and the CI rehearsal's.

1 Own checks
============

Every own check passed on the same layouts. The lines are below.

.. code-block:: text

   check_timing_flat: PASS   (models within 60 ps of flat timing at every corner)
   check_clock_latency: PASS (tile pins 1.616 to 1.621 ns; top registers at the
                              tile ports +0.168 to +0.344 ns against 0.10 early, 0.60 late)
   check_ir_split: PASS      (VSS 0.127% tile + 0.538% top = 0.666%)
   check_outline: PASS       (6.845 mm2, channels 19.84 um)
   check_latency: PASS       (20 cycles)
   equiv: PASS (both levels), scan_sim: PASS (both levels), XCHECK PASS, scan_mode: PASS
   counter_test: PASS
   hold cells 457, limit 548: met
   hold cells 5194, limit 2107: MISSED, open in signoff/pending as trg_top_hold_cells

The floorplan check gives 67.44% for the tile and 61.42% for the top after
placement, and chains of 1,673 and 1,673 flops in the tile and 7,161, 7,161,
7,162 and 194 at the top.

2 Mutants on three draws
========================

The default draw is that of the whole runs. Seeds 2 and 3 were run on the
working tree's copy of the same commit (``signoff run ... --only mutants
--seed N``). Each gives the mutants caught, all and control.

======== ================== ==================
Draw     Top                Tile
======== ================== ==================
default  29/30, 20/20       27/30, 18/20
seed 2   27/30, 19/20       28/30, 20/20
seed 3   28/30, 18/20       30/30, 19/20
======== ================== ==================

Every draw meets the bars of 85% and 70%. The survivors are of the kinds of
release 1.3's runs: registers without reset whose value a reset does not
reach, such as the tile's delay stages and qualify flags, and one inverted
bit of the merge's hold counter (top, default draw).

3 Release run
=============

The release bars were then run on the same layouts, each level in a folder
of its own (``make -j 2 release``, 21:25 to 21:49). A release run compares
its figures with the record and counts the design's benches alone, and
nothing may be open at a release, so the top's open goals fail it:

.. code-block:: text

   SIGNOFF PASS trg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL trg_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
   record: 16 of 16 (tile), 19 of 19 (top)
   mutants (top): 28 of 30, 20 of 20; coverage (top): 99.85% lines, 99.52% branches
   mutants (tile): 27 of 30, 18 of 20; coverage (tile): 100% lines, 100% branches

The hand-off views were then written from the same layouts and sign-off
runs (``make handoff``) and read back (``make check_handoff``). Both scripts
took only a passing run until now; they take an open one as well from
commits ``c4caa52`` and ``6d19f3a``, which the clone was given before they
ran, and still refuse a failing one. The read-back passes: every SDC loads
clean, the misspelled copy shows its unmatched port, and the slack of every
mode and corner is within 0.008 ns of sign-off's (limit 0.133 ns):

.. code-block:: text

   mode   corner    setup  sign-off    diff      hold  sign-off    diff  result
   func   slow      0.834     0.834  -0.000     0.216     0.222  -0.006  met
   func   fast      2.273     2.273  -0.000     0.067     0.075  -0.008  met
   check_handoff: PASS

The manifest holds 20 files, among them the tile's GDS (``6d44d05c...``),
LEF (``6879d214...``) and three Liberty views, and the top's GDS
(``3a6608c1...``), netlist, parasitics and six SDC files.

4 CI
====

``.ci/run`` on a clean clone of commit ``c620334``, the last commit that
changes the flow, with an empty HOME and nothing else running, passed in
14.5 minutes (871 s, EXIT 0). Its layouts have the sums above. A second
rehearsal on commit ``6d19f3a``, beside the release run, passed in 11.0
minutes (658 s, EXIT 0), and a third on commit ``6ae6afc``, alone, in 10.7
minutes (642 s, EXIT 0). The commits after ``c620334`` change documents,
the tool notes, the pictures and the hand-off scripts, which CI does not
run, and commit ``e21a6bc`` joins two pairs of copies in the flow without a
change of behaviour. A rehearsal on it, alone, passed in 11.75 minutes (705
s, EXIT 0) with the same final DEF sums as above.

5 Not run
=========

The kit's extra DRC rules and density were not run, as at every release of
this size.
