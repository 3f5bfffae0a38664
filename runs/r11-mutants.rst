.. ===========================================================================
.. r11-mutants.rst : coverage and mutants at N = 6, and two RTL faults
.. ===========================================================================

=========================================
r11 Coverage and mutants at N = 6
=========================================

With N = 6 the elaborated design and the draws changed. On the benches of
r07 the top caught 26 of 30 on the default draw and 25 of 30 on ``--seed 3``,
under the bar of 26, with 15 of 20 control mutants. The benches then gained
cases written from the interface specification and the design review:

- pattern-true intervals one unit inside and outside ``PATTERN_MIN`` and
  ``PATTERN_MAX``, ending in every lane, within one cycle, carried from the
  cycle before and as the second interval inside one lane, and across
  changes of two and four channels at one timestamp;
- 131,232 flat cycles in test=arm in which widths, runts and a pattern last
  just over 2^26 units, so that bit 26 of the merge's count and of two counts
  in every tile rises and falls, and two such stretches in test=tile_long for
  all three counts of the tile; the case files hold each flat stretch in one
  line;
- ``rst_acq_n`` at every ``clk_acq`` cycle of a register access and as a pulse
  shorter than a cycle while an ARM mark is in the tiles, ``rst_reg_n`` one
  ``clk_acq`` cycle apart around the edge that copies a write, with ``STATUS``
  read after each;
- the exact cases of review rows 1, 3, 7, 8, 18 to 25, among them the host
  margin from the ``TIMEBASE_LO`` read, a ``CMD`` write after a commit and the
  cancelling ``CMD`` write.

The top's bench time rose from 7.5 s to 11.0 s, of which test=arm takes 6.7 s.
The tile's bench takes 1.8 s, of which test=tile_long takes 1.6 s.

1 Figures
=========

Two of the new cases failed on the RTL (section 2). The top's figures were
measured with those two cases taken out of the case files and nothing else
changed. The results per level and draw are below.

====== ======== ========= ========== ============== ================== ==========
Level  Draw     Lines     Branches   Mutants, all   Mutants, control   Bench time
====== ======== ========= ========== ============== ================== ==========
top    default  99.69%    98.56%     26 of 30       19 of 20           11.0 s
top    seed 2   99.69%    98.56%     26 of 30       18 of 20           11.0 s
top    seed 3   99.69%    98.56%     28 of 30       16 of 20           11.0 s
tile   default  100%      100%       26 of 30       18 of 20           1.8 s
tile   seed 2   100%      100%       27 of 30       20 of 20           1.8 s
tile   seed 3   100%      100%       30 of 30       19 of 20           1.8 s
====== ======== ========= ========== ============== ================== ==========

Both bars (26 of 30 and 14 of 20) are met at every draw. The long stretch
caught the default draw's control mutant on bit 25 of tile 3's upper count,
the pattern cases caught seed 3's survivors in the merge's lane 13 duration,
its scan offset and its second-interval compare, and the reset sweep caught
the ``clk_reg`` side's view of the ``clk_acq`` reset losing its reset.

The default draw at the top has no margin on all mutants. Its four survivors,
and those of the other draws, are out of reach of a test written from the
specification:

- the merge's shadow-write hold shortened by 4 edges (``held_count[2]``
  inverted): it includes a write taken one or two edges after the command's
  cycle, and a request raised after that cycle reaches ``clk_acq`` at least 6
  edges later, since the handshake passes a ``clk_reg`` edge and a two-stage
  synchronizer;
- ``held_count != 0`` stuck at 1 (control): the last written merge shadow is
  rewritten with its own value every 16 cycles, which changes nothing;
- the ``clk_acq`` side's view of the ``clk_reg`` reset (stage 2 of its
  reset synchronizer without reset, a synchronizer stage stuck at 1) and
  the ``clk_reg`` side's running view losing its reset: each moves a clear by
  one edge, between outcomes that the specification both allows (a write cut
  by ``rst_reg_n`` takes effect once or not at all), or only the latency of
  the first access after a reset;
- test enables of clock gates stuck at 0: they show only with ``scan_mode``
  at 1, where the specification defines no function;
- lost resets of pipeline registers whose input comes from registers with a
  reset, so the first edges in reset flush them (``u_timebase_at_merge``,
  ``scan_tile_valid``, the last stage of tile 0's ``u_delay_north``, and in
  the tile ``width_hit_q``, ``low_lane_q``, ``lane_sample_q``,
  ``xing_cycle``, ``cfg_valid_q``, one stage of ``u_delay_divide`` and the
  two-deep ``u_delay_qualify``); the top's reset synchronizer holds the tiles
  in reset for two edges at least, even for a pulse shorter than a cycle;
- the tile's change count without reset, which is read only after a start
  that the reset clears, and the tile's settings behind a clock gate
  (``qualify_q``), whose limits read 0 after a reset until the next apply, so
  that no duration qualifies;
- bit 30 of a tile's change count stuck at 0, bit 43 of the cycle count, the
  middle carry's low compare stuck at 1, and ``timebase_read`` on every read:
  they need 2^30 units or 2^32 cycles;
- bit 32 of ``maximum - elapsed`` stuck at 0 in the tile's carried compare,
  which equals bit 33 for every value it can take;
- ``is_common_shadow`` stuck at 1: it puts every write on the configuration
  bus, where no tile or merge address decodes the extra ones;
- ``waiting_marks[0]`` stuck at 1 at the feeders' deskew copy: it also copies
  on the commit of an ARM or STOP, which only moves a shadow write taken
  before the APPLY's cycle, whose inclusion the specification leaves free.

2 Faults found
==============

Two cases failed on the RTL of the N = 6 freeze. Both are faults against the
interface specification, and the register port was corrected for them in
its own commit (``3a6986f``), after which both runs pass and the RTL is
frozen again (block specification, section 12). The figures of section 1
were taken before that correction, with the two cases out of the case
files; the whole sign-off runs of run r12 give coverage and mutants on the
corrected RTL with every case in.

A ``clk_acq`` reset 14 or 17 cycles into a write of channel 0's
``WIDTH_MAX`` (test=reset_acq) finds the acknowledge at the second stage of
the ``clk_reg`` synchronizer. The port then acknowledges 30 ns after
``rst_acq_n`` fell, and the write, carried out before the reset, is lost:

.. code-block:: text

   clk_acq reset 11 cycles into a write of 0015: carried out after it
   clk_acq reset at edge 275 of segment 21
   [89662000] reset_acq: access acknowledged while clk_acq is in reset
   clk_acq reset 14 cycles into a write of 0015: 0015 then reads 00000000, expected 00005a04

This is the failing case of review row 5. The acknowledge copy takes
``ack_seen && acq_running`` while the ``clk_reg`` view of the reset still
shows the domain running, so only an acknowledge in the first synchronizer
stage is cleared.

The ``LOG_CLEAR`` write returns the count from before the clear, since the
read-data hold samples it at the edge that clears it, and the ``clk_reg``
count copy is loaded from it on completion. The copy then leads the true
count, against section 8.5 of the interface specification, and a record read
right after the clear comes from the old log (test=log, at its end):

.. code-block:: text

   [62062000] log: read: read of 1000 gave 00001aca, expected 00000000 (mask ffffffff)

With triggers arriving after the clear, such a read can meet the write of
the same record, the torn read of review row 9.

3 Not run
=========

The layout rows of the review (10 to 14, 26) and row 6 (scan shift through
the stitched chains) were checked by reading which run and script measured
them, and were not run again. Gate-level simulation was not run.
