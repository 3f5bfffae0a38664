.. ===========================================================================
.. r16-memory-test.rst : memory test RTL, bench and top layout
.. ===========================================================================

==========================================
r16 Memory test: RTL, bench and top layout
==========================================

Release 1.2 adds a memory built-in self-test of the 18 SRAMs to the top
(block specification, section 12). This record covers the RTL, the bench,
the mutants and the top's layout up to the sign-off layout checks. The top's
layout misses sign-off timing, so the block is not signed off at this
record, and no release run was made.

1 RTL and cells
===============

The RTL is frozen for release 1.2 from commit ``b57e968``. The units were
synthesized with their hierarchy kept, in a run of their own, to count their
cells (standard cell area without scan):

.. code-block:: text

   unit               cells   flops   area um2    plan
   trg_mbist_feeder     396      44      5,739     450 each
   trg_mbist_log        351     120      8,020     250
   trg_mbist_pass       241      88      5,864     150
   trg_regs_mbist       140      39      2,972     100
   in all             2,316     423                2,300

The log engine and the pass are over their estimates by the two 32-bit
capture registers of port A and the pass's compare and hand-over, and the
feeder engines are under theirs. The flat top synthesizes to 27,247 cells of
576,288 um2, against 25,046 cells of 538,454 um2 for release 1.1. The
functional paths keep their results: the twelve bench runs of release 1.1
printed the same lines on the memory test's first RTL (commit ``666796e``),
apart from the simulator's timing lines.

2 Bench and mutants
===================

The bench's SRAM models take injected faults and fail on any operation next
to a change of a BIST enable. Two pairs of release 1.1's runs were merged
(``runt_width+config_flight`` and ``overrun+random``) to make room for
``test=mbist`` and ``test=mbist_reset`` within twelve runs. All runs pass and
take 26.3 s together. The fault table below comes from ``test=mbist``; every
test's fail field equals exactly its set of faulty macros, and all 18 fail
bits were seen set.

.. code-block:: text

   test  faults (macro type, macro, fail bit)                                   fail field
   2     stuck-at-0 1P F0M0 (0), stuck-at-1 1P F0M1 (1), no-rise 1P F0M2 (2),     3003f
         no-fall 1P F0M3 (3), port A alias 1P F1M0 (4), coupling 1P F1M1 (5),
         stuck-at-0 2P low (16), stuck-at-1 2P high (17)
   3     stuck-at-0 F1M2 (6), stuck-at-1 F1M3 (7), no-rise F2M0 (8),             30fc0
         no-fall F2M1 (9), port A alias F2M2 (10), coupling F2M3 (11),
         no-rise 2P low (16), no-fall 2P high (17)
   4     stuck-at-1 F3M0 (12), port A alias F3M1 (13), coupling F3M2 (14),       3f000
         no-rise F3M3 (15), port A alias 2P low (16), coupling 2P high (17)
   5     port B alias 2P low, word 8 to 0 (16), coupling F0M3 (3)                10008
   6     port B alias 2P high, word 240 to 112 (17)                              20000

Each new check was seen to fail on a bad input: a March started one edge
early (16 quiet-cycle errors), a wrong expected fail bit, the scan mode gate
of the BIST enables removed (4,608 errors), the valid-bit clearing removed
(a missed restart trigger), and the clk_reg reset bound moved by one edge
either way. The mutants at the top, from ``signoff run --only
lock,design,bench,coverage,mutants`` on each draw, are below. The second
figure of each pair counts the design's benches alone, as at a release.

======= ================ ================ ================ ===========
Draw    All (bar 26/30)  Control (14/20)  Lines, branches  Run time
======= ================ ================ ================ ===========
default 29/30, 28/30     20/20, 20/20     99.84%, 99.51%   15.8 min
seed 2  27/30, 26/30     19/20, 19/20     99.84%, 99.51%   21.4 min
seed 3  28/30, 28/30     17/20, 17/20     99.84%, 99.51%   18.4 min
======= ================ ================ ================ ===========

New tests caught three survivors: a start 24 cycles after a trigger (the
quiet count's bit stuck at 0), a log read after a test (the pass's quiet
flag inverted), and scan mode during a test in the design bench (port B's
BIST enable not gated). Seed 2 stays at the bar. Its four design-bench
survivors cannot be reached by a short test: a 2^32-cycle counter, two
pipeline registers that the first edge in reset flushes, and a pass
register whose lost reset no sampling edge can see, because the request
always falls 27 ns before the pass leaves reset. The clock gates' test
enables stuck at 0 are caught only by the scan mode extra bench, which a
release does not count.

3 Top layout
============

The first layout of the new RTL kept release 1.1's floorplan. The register
file and the control, which had stood in the west column beside tile 0,
moved into feeder 0's logic strip, and the clock trees and hold buffers that
came with them overflowed the global route there (251 gcell edges before
detailed routing). Small changes of the RTL moved them again, to places whose
overflow ranged from 3 to 245 edges at placement. Relaying the start strobe
and fail bits through the log engine, or counting the quiet cycles beside
the log, did not keep them in the column.

The flow now holds the two units in the west column by a placement region,
with the logic cells that their flip-flops reach first, and cuts the rows at
the corner of the column and the tile row above feeder 0's upper SRAM, whose
via stacks took the tracks there. The trials that decided this are below,
each with the flow's own timing.

=================================== ======= ====== ======== ====== ================
Floorplan of the control and        Place   CTS    Route    Router Setup at the
register file                       edges   edges  edges    DRC    last stage
=================================== ======= ====== ======== ====== ================
free (first RTL)                    3       248    251      0      -0.197 ns
free (final RTL)                    245     n/a    n/a      n/a    n/a
region in the column                25      54     60       not    n/a
                                                            closed
region and corner rows cut          2       596    635      0      +0.005 ns
region also over the leg's west end 43      670    49       0      -0.521 ns
=================================== ======= ====== ======== ====== ================

The committed flow is the region with the corner cut. It places at 61.37%
in an outline of 3,900 x 1,901.34 um (7,415,226 um2 against 7,496,000) with
an L of 6.919 mm2, and the channels stay at 19.84 um. The clock tree spreads
the top's registers over 2.81 to 3.29 ns (0.29 ns in release 1.1). Hold repair
inserted 1,591 buffers after the tree, 2,449 at routing and 507 in the ECO
stage, 4,547 in all against 4,135 in release 1.1. The BIST inputs of port A
share their port's early clock tap, and before repair 31 of their endpoints
missed hold at the fast corner and 11 at the slow, against 141 and 34 of the
functional A_DIN pins; 32 BIST input bits have a hold buffer after repair.
The own checks pass on this layout: floorplan (6 of 6), equivalence of the
routed netlist, and the scan shift through all four chains (7,117, 7,117,
7,116 and 194 flops).

The sign-off layout checks (``make layout_checks_trg_top``) pass placement,
grid, antennas, routing, macros, constraints and the SDC, and miss slack:

.. code-block:: text

   FAIL  slack        38 of 42 items passed
     recovery/func/slow_1p08V_125C: -0.062923 ns, u_acq_reset.stage2 to u_regs.u_file.pattern_min[13]; 3 of 8027 endpoints
     setup/func/slow_1p08V_125C: -0.64056 ns, u_control.bcast_cfg_data[0] to u_tile0/bcast_in_cfg_data[0]; 60 of 19846 endpoints
     hold/func/fast_1p32V_m40C: -0.12845 ns, u_regs.u_file.copy_wdata[27] to u_control.bcast_cfg_data[27]; 38 of 19780 endpoints

The setup miss comes from the control's gated clock branch. Sign-off reaches
``u_control.bcast_cfg_data[0]`` at 5.28 ns and the flow's own timing at
4.30 ns, on the same extracted capacitance (within 1%), through a clock net
of 0.40 pF that runs up the crowded west column. The flow therefore saw
+0.374 ns on that path and repaired nothing. The same late branch gives the
hold miss from the register file. These misses and the overflow stand in
``signoff/pending``.

4 Whole sign-off run of the top
================================

The top's whole sign-off run on this layout (``signoff run
signoff/trg_top.toml``, in the working tree, 55.7 minutes) gave:

.. code-block:: text

   SIGNOFF FAIL trg_top (not signed off): 24 passed; failed: gatesim, lvs, clocks, electrical, levels, record; open: slack
   figures: synth_cells=27225 die_area_um2=7.4152e+06 setup_slack_ns=-0.64056 hold_slack_ns=-0.12846
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed          (0.488%, 5.856 mV)
   PASS  mutants      2 of 2 items passed          (all 28/30 and control 20/20 by the design's benches)

Placement, routing, antennas, the grid, DRC, crossings, equivalence, the
RTL structure, constraints, coverage and mutants pass. LVS and levels failed
only because the tile had no whole run of its own in that folder, and record
because the figures differ from release 1.1's. The misses that this layout
has are the slack of section 3 and these:

.. code-block:: text

   FAIL  clocks       12 of 16 items passed
     port_skew/func/slow_1p08V_125C/clk_acq: 0.64707 ns (at most 0.5), u_feeder0.sample_data[68]; 21 of 579 port registers over
     slew/func/typ_1p20V_25C: 497.51 ps (at most 150), u_regs.u_file...width_max[20]/CLK; 6 of 8160 pins over
   FAIL  electrical   8 of 19 items passed
     slew/func/slow_1p08V_125C: 82 pins over; worst u_control.bcast_cfg_data[8]/SCE 4.402 ns (at most 2.507)
     capacitance/func/slow_1p08V_125C: 2 pins over; worst output10912/X 472.2 fF (at most 300)
     port_buffers: 1 ports meet logic with no buffer or pad between: rst_reg_n

All of them stand in ``signoff/pending``. The gate-level runs failed in the
bench's SRAM models, not in the design. The models matched a macro by the
whole name ``u_feeder0``, which the netlist flattened for simulation calls
``u_u_feeder0``, and they checked the BIST clock of a random start state
before reset had acted. With both mended, all 24 gate-level runs pass
(``signoff run --only gatesim``, 471 s).

The power check, run again with the mended models, gives the figures
below. The memory test's window is 31 to 80 us of ``test=mbist``, inside its
first test on good memories (``signoff/trg_top_test_power.toml``). Both are
estimates, since the tiles count only what their Liberty views state.

========================== ============ ============ ==============
Figure (mW)                Release 1.1  Test idle    During a test
========================== ============ ============ ==============
Total                      328.1        179.5        145.5
SRAM macros                247.9        98.1         84.8
Sequential                 47.2         47.5         36.7
Clock                      20.0         20.4         21.1
Combinational              13.0         13.5         2.8
========================== ============ ============ ==============

The cells take the same power as in release 1.1 with the test idle. The
SRAM macros' share fell from 247.9 to 98.1 mW on the same workload, and the
cause is not traced. Their Liberty counts internal power under conditions
on the memory enables, which now come from a gate in each wrapper where
release 1.1 tied them to 1.

5 CI time
=========

``.ci/run`` on a clean clone of commit ``cd452e1``, with an empty HOME and
nothing else running, passed in 24 minutes 7 seconds (EXIT 0), against 24.5
minutes on release 1.1's last rehearsal. The top's layout checks end open on
the slack rows of ``signoff/pending``, as they may. The clone rebuilt the
top's layout byte for byte (the same ``final.def``) as the working tree.

6 Not done
==========

- The top's sign-off timing is not closed, so no whole sign-off run was
  recorded and release 1.2 was not made.
- The tile was not changed. In the CI rehearsal's clean clone it was rebuilt
  from its unchanged files, and its synthesized and routed netlists, DEF, GDS,
  LEF, scan chain list and three Liberty views have the SHA-256 sums of
  release 1.1's, for example ``25e9b56f...`` for the GDS and ``c62d7102...``
  for the DEF.
- The flow's timing of long clock wires differs from sign-off's by up to
  1 ns in the west column. A flow step that times or repairs with sign-off's
  delay calculation was not written.
- The hand-off views were left for a layout that closes sign-off timing,
  and the drop of the SRAM macros' power is not explained.
