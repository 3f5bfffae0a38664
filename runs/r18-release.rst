.. ===========================================================================
.. r18-release.rst : whole sign-off runs and release 1.2 from a clean clone
.. ===========================================================================

==========================================
r18 Whole sign-off runs and release 1.2
==========================================

A clean clone of commit ``ad02b62``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record``. It rebuilt both levels from RTL to
GDS, ran the whole sign-off run of the tile and then of the top with
``--record``, and then every own check on the same layouts. The make took
88.3 minutes on 15 cores with nothing else running (05:50 to 07:21). Both
levels give SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures (tile): synth_cells=19281 die_area_um2=6.0858e+05 power_mw=37.454
                   setup_slack_ns=0.075813 hold_slack_ns=0.046011
   figures (top):  synth_cells=27225 die_area_um2=7.4152e+06 power_mw=329.7
                   setup_slack_ns=0.56054 hold_slack_ns=0.051922

The tile's layout, netlists and views have the SHA-256 sums of release
1.1's (for example ``25e9b56f...`` for the GDS and ``c62d7102...`` for the
DEF), so its figures in ``runs/signoff.csv`` did not change. The top's
``final.def`` and GDS have the same sums as the layout of run r17, which
was built in the working tree from the same commit. The top's figures
changed with the memory test and were written to ``runs/signoff.csv``:

.. code-block:: text

   figure               release 1.1   release 1.2
   synth_cells          25024         27225
   die_area_um2         7.32677e+06   7.41523e+06
   cell_area_um2        821241        868134
   setup_slack_ns       0.59411       0.560538
   hold_slack_ns        0.064462      0.051922
   power_mw             328.118       329.699
   exceptions           22            27
   max_delays_ns        19.666        39.666
   timed_endpoints      43132         47888

The five new exceptions are the two multicycle lines of the log macros'
port A reads and the three set_max_delay lines on the BIST enables (one
period of clk_acq on the 18 A_BIST_EN pins, one of clk_reg on the 2
B_BIST_EN pins), each with its reason in ``constraints/trg_top.func.sdc``.

1 Own checks
============

Every own check passed on these layouts:

.. code-block:: text

   corner   setup gap   hold gap  compared  result  worst path
   slow         -9 ps      +9 ps      3372  pass    hold u_tile0/bcast_in_cfg_data[0]
   typ          -9 ps      +9 ps      3372  pass    hold u_tile0/bcast_in_cfg_data[0]
   fast         -8 ps      +8 ps      3372  pass    setup u_tile0/bcast_in_cfg_data[0]
   check_timing_flat: PASS
   check_clock_latency: PASS   (slow: port registers 2.426 ns, skew 0.088 ns)
   check_ir_split: PASS        (VSS 0.135% tile + 0.447% top = 0.582%)
   check_outline: PASS         (6.919 mm2, channels 19.84 um)
   check_latency: PASS         (20 cycles)
   check_floorplan: 0 of 6 checks failed at both levels
   equiv: PASS at both levels
   scan: PASS at both levels   (tile 1,673 and 1,673; top 7,117, 7,117, 7,116 and 194)
   XCHECK PASS
   scan_mode: PASS             (8 clock gates in the tile, 97 at the top)
   signoff: PASS

2 Mutants, coverage and the memory test
=======================================

The whole runs give these figures on the default draw. The first counts the
scan mode tests, which stand as extra benches, and the second the design's
benches alone, which is what binds at a release:

====== ================ ================ ================= =================
Level  All (bar 26/30)  Control (14/20)  Lines             Branches
====== ================ ================ ================= =================
tile   26/30, 26/30     18/20, 18/20     100%, 100%        100%, 100%
top    29/30, 28/30     20/20, 20/20     99.84%, 99.8%     99.51%, 99.5%
====== ================ ================ ================= =================

Seeds 2 and 3 of the top were drawn again on the release commit's bench
(``signoff run signoff/trg_top.toml --only
lock,design,bench,coverage,mutants --seed N``, 20.6 and 19.0 minutes side
by side). They give the figures of run r16:

======= ================ ================ ================
Draw    All (bar 26/30)  Control (14/20)  Lines, branches
======= ================ ================ ================
default 29/30, 28/30     20/20, 20/20     99.84%, 99.51%
seed 2  27/30, 26/30     19/20, 19/20     99.84%, 99.51%
seed 3  28/30, 28/30     17/20, 17/20     99.84%, 99.51%
======= ================ ================ ================

Seed 2 stays at the bar. Its design-bench survivors are those of run r16,
and its control survivor, the read pass's ``request_seen`` stuck at 1 in
its start condition, cannot show in functional mode: the pass's clock gate
is closed while the pass is ready, idle and unacknowledged with no request
seen, which is the only state in which the condition differs. The control
survivors of seed 3 (``is_common_shadow`` and ``waiting_marks[0]`` stuck at
1) are given in run r11, and the third, the pass's ``ready`` without reset,
is of the kind that run r16 gives for ``settled``. The gate-level runs (24 of 24)
include ``test=mbist`` and ``test=mbist_reset``, whose fault table is in
run r16.

3 Power
=======

The power check counts each tile at the 37.45 mW of its own run, so the
top's 329.7 mW hold 149.8 mW of tiles, 98.1 mW of SRAMs and 81.8 mW of the
top's own cells. Release 1.1 gave 328.1 mW in the same way. The power
during a memory test was measured with ``signoff run
signoff/trg_top_test_power.toml --only power`` on the working tree's
build of the same commit, whose top layout has the same SHA-256 sums:
145.9 mW, of which 84.8 mW in the SRAMs, with the tiles not counted, since
that run holds no tile run. All are estimates.

4 Release runs
==============

The release bars were then run on the same layouts, each level in a folder
of its own (``make -j 2 release``, 07:54 to 08:43). A release run compares
its figures with the record and counts the design's benches alone:

.. code-block:: text

   SIGNOFF PASS trg_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS trg_top: 31 passed; not applicable: frozen, rebuilt, faults
   record: 16 of 16 (tile), 19 of 19 (top)
   mutants (top): 28 of 30, 20 of 20; coverage (top): 99.844% lines, 99.506% branches
   mutants (tile): 26 of 30, 18 of 20; coverage (tile): 100% lines, 100% branches

The tile's release run took 719 s of mutants and the top's 2,957 s. At a
release of over 10,000 cells the sign-off command leaves out the kit's
extra DRC rules, and it does not check density. The top's two release
survivors are out of reach of a test written from the specification, as
run r11 gives: the merge's shadow-write hold shortened by 4 edges
(``held_count[2]`` inverted), and a clock gate's test enable stuck at 0,
which shows only with ``scan_mode`` at 1 and which the scan mode tests
catch.

5 Hand-off
==========

``make handoff`` then wrote the views from the signed-off layouts, 20 files
with the tile's views of release 1.1, and ``make check_handoff`` read each
SDC back on the hand-off netlist and parasitics:

.. code-block:: text

   mode   corner    setup  sign-off    diff      hold  sign-off    diff  unmatched unannotated  result
   func   slow      0.560     0.561  -0.001     0.336     0.336  +0.000          0           0  met
   func   typ       1.929     1.931  -0.002     0.175     0.175  +0.000          0           0  met
   func   fast      2.424     2.425  -0.002     0.052     0.052  -0.000          0           0  met
   shift  slow      4.836     4.836  -0.000     0.336     0.336  +0.000          0           0  met
   shift  typ       5.590     5.591  -0.000     0.175     0.175  +0.000          0           0  met
   shift  fast      6.005     6.005  +0.000     0.052     0.052  -0.000          0           0  met
   misspelled port scan_enable: [WARNING STA-0366] port 'scan_enable' not found. Near it: scan_en.
   check_handoff: PASS

6 CI
====

``.ci/run`` on a clean clone of commit ``a61efda``, which differs from
``ad02b62`` only in documents, with an empty HOME and nothing else running,
passed in 28 minutes 51 seconds (EXIT 0), against 24.1 minutes in run r16.
The top's layout checks, which start once its route is done, took 18.7
minutes of that, the last 8 of them in one timer session on one thread. The
top's mutants (16.6 minutes) run beside the flows.

7 Open
======

One row stays in ``signoff/pending``: global routing of the top leaves 11
gcell edges one track over the adjusted capacity before detailed routing,
at the south end of the west column and along its east edge, and detailed
routing closes them with no violation (run r17). The grid did not move in
this release. On seed 2 the top's design benches catch 26 of 30 mutants, at
the bar; run r16 gives the four survivors and why a short test cannot reach
them.
