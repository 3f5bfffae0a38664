.. ===========================================================================
.. r14-scan-mode.rst : scan mode tests, mutants on three draws, CI time
.. ===========================================================================

==============================================
r14 Scan mode tests and the time of CI
==============================================

The top's default draw had a survivor that tied one clock gate's test
enable to 0 (the SCE pin of ``u_feeder1.u_capture_gate``), which no test
could see while the specification gave ``scan_mode`` no function. The
interface specification now has a section on scan mode: with ``scan_mode``
at 1 every clock gate passes its clock, so every register behind a gate
takes every edge of its clock (interface specification, section 10). This
run tests that text at both levels and gives the mutant figures on three
draws, on commit ``ce462c4``.

1 Scan mode tests
=================

Each testbench has a scan mode test (test=tile_scan_mode and
test=scan_mode). It runs a case, holds ``scan_mode`` at 1 and ``scan_en``
at 0 with no write, mark or access in flight, and then resets both domains
and runs the case again with every output checked. A checker bound into
every clock gate cell requires the gated clock to rise at each edge of its
source clock while ``scan_mode`` is 1. It takes ``scan_mode`` from the
testbench, and not from the cell's own test enable, which a mutant would
also cut. It counts 8 gates in the tile and 87 at the top:

.. code-block:: text

   tile_scan_mode: 8 clock gates passed all 63 clk_acq edges in scan mode
   scan_mode: 87 clock gates passed every edge of clk_acq and clk_reg in scan mode, at least 47 each

With one gate's test enable tied to 0 in a copy of the RTL, one gate site at
a time, all 27 sites (37 runs, the tile's sites at both levels) failed,
each naming the gate:

.. code-block:: text

   ERROR: tb/trg_gate_check.sv:40: trg_tb.dut.u_control.u_timebase_gate.u_scan_check:
          gated clock held at the rising edge at 92547.911 ns with scan_mode 1
   [93503000] scan_mode: clock gates held 143 rising edges with scan_mode 1
   BENCH FAIL

The sign-off command takes at most twelve runs a bench, which both benches
already have, and no ``bind`` or reference into the design. The two tests
therefore stand as extra benches of the sign-off configurations, which
count in coverage and mutants of a whole run but not at a release, and
``make test`` runs them too. Bound first into ``trg_clock_gate``, the
checker was missing in the mutant runs, since the sign-off command reads
the RTL through its own front end, and the run stopped:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 117 s
        error run: with no mutant on, run test=tile_scan_mode of trg_tile_tb does not pass on the
        RTL as Yosys reads it: BENCH FAIL, after: tile_scan_mode: no clock gate checker bound

Bound into the clock gate cell (``sg13g2_slgcp_1``), which stays a cell
there, it runs in both.

2 Mutants and coverage
======================

The figures below are from ``signoff run --only
lock,design,bench,coverage,mutants`` on each draw. The first figure of each
pair counts the extra benches and the second the design's benches alone,
which is what binds at a release.

====== ======== ================ ================ ================= ===========
Level  Draw     All (bar 26/30)  Control (14/20)  Lines, branches   Run time
====== ======== ================ ================ ================= ===========
top    default  27/30, 26/30     19/20, 19/20     99.79%, 99.29%    928 s
top    seed 2   27/30, 26/30     18/20, 18/20     99.79%, 99.29%    938 s
top    seed 3   28/30, 28/30     15/20, 15/20     99.79%, 99.29%    1,003 s
tile   default  26/30, 26/30     18/20, 18/20     100%, 100%        344 s
====== ======== ================ ================ ================= ===========

The scan mode test caught the default draw's test enable survivor. The
other survivors are of the kinds that run r11 lists as out of reach of a
test written from the specification: counts that need 2^30 units or 2^32
cycles, lost resets of pipeline registers that the first edges in reset
flush, the ``clk_reg`` side's views of the ``clk_acq`` reset, the shadow
write hold of the merge, ``is_common_shadow`` and ``waiting_marks[0]``
stuck at 1, and the tile's carried compare bit 32. Seed 3's control draw
catches 15 of 20, against 16 of 20 in r11 before the register port was
corrected, and its five survivors are all of those kinds. At a release the
top's default draw still has no margin (26 of 30 against the bar of 26).

3 CI time
=========

CI now runs the tests, the benches of both levels and the layout flow side
by side, starts the tile's early and layout checks beside the top's flow,
the top's early checks beside its clock tree and routing, and each level's
floorplan, equivalence and scan shift checks beside its layout checks. The
committed cases are compared with a copy that the generator writes to a
folder of its own, so that the benches can read them meanwhile. No check
was removed.

``.ci/run`` was timed on a clean clone with an empty HOME and nothing else
running, on commit ``df87139``:

.. code-block:: text

   19:40:52  start, apt and pip
   19:43:59  tile views written, beside the tests and both benches
   19:49:34  top layout finished, beside the tile's checks and the top's early checks
   19:55:47  top benches, coverage and mutants done (880 s of mutants)
   20:03:08  top layout checks done (slack 405 s, routing 435 s, sdc 782 s)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 22:16.95
   EXIT 0

A second rehearsal alone, on commit ``986d563`` (release 1.1), passed in
27 minutes 44 seconds. Its top layout finished at the same point (10
minutes in), and the top's layout checks took 17.7 minutes instead of 13.6,
so the time of those checks varies by some 4 minutes from run to run.

The run before the change took 35.7 minutes, with a release run beside it.
A first timing of the change, with a short sign-off run beside it, took
30.1 minutes. The second rehearsal on the change first failed in the cases
check: in a clean clone the build folder lies inside the checkout, where the
generator's report of a relative output path stopped it. The check now
gives the generator an absolute path (commit ``df87139``).
