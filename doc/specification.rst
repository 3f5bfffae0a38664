.. ===========================================================================
.. specification.rst : block specification and physical plan
.. ===========================================================================

==================================
Bronzewing-TRG block specification
==================================

1 Design
========

Bronzewing-TRG is the trigger engine of an oscilloscope acquisition ASIC in
IHP SG13G2. It takes four channels of 16 signed 8-bit samples per cycle of a
150 MHz clock (2.4 GS/s per channel), aligns the channels in SRAM delay lines,
locates threshold crossings to 1/32 sample, qualifies runts, pulse widths and a
four-channel pattern against programmable limits, and issues at most one
timestamped trigger per cycle. Each trigger is also kept in a 256-record event
log, which software reads over a 50 MHz register port.

The design has two levels. The channel tile ``trg_tile`` is hardened once and
placed four times (``u_tile0`` to ``u_tile3``). The top partition ``trg_top``
holds the tiles, the four deskew feeders, the merge, the event log and the
register block, about 118,000 cells and 18 SRAMs in all. Everything that can be
seen at the ports of either level is defined in the interface specification,
which this document does not repeat.

The sizing parameter N is the number of crossings interpolated per threshold,
per channel and per cycle. It is planned at 6, and any value from 3 to 8 is
accepted. It is fixed after the first synthesis. At N = 3 the total cell count
falls by about a third.

2 Units
=======

The units below are written at full size from the first synthesis. The cell
counts are estimates for N = 6. Measured counts are kept in the run records.

=================== ===== ================================================= ===========
Module              Level Function                                          Est. cells
=================== ===== ================================================= ===========
trg_tile_compare    tile  32 threshold compares, a and d operands,                1,500
                          crossing flags, channel state
trg_tile_select     tile  first N crossings per threshold, operand                4,000
                          multiplexers
trg_tile_interp     tile  2N restoring dividers in three stages                   3,500
trg_tile_scatter    tile  fractions back to lanes, overrun fallback               2,000
trg_tile_qualify    tile  runt and width scans, durations, limit compares         7,000
trg_tile_bcast      tile  broadcast registers, command marks, shadow and          1,000
                          applied tile settings
trg_feeder (4)      top   deskew delay line on four single-port SRAMs,      1,700 each
                          blanking
trg_merge           top   per-lane ordering, pattern table, pattern              15,000
                          duration, arm state, trigger select
trg_log             top   256 records of 64 bits in two two-port SRAMs              800
trg_regs            top   register port, handshake to clk_acq, register           3,000
                          file, log count copy
trg_control         top   timebase, command scheduler, broadcast source           1,200
trg_mbist_feeder    top   March C- on one feeder's four macros, compare     450 each
  (4)
trg_mbist_log       top   March C- and address words on the log macros'             250
                          port A
trg_mbist_pass      top   read pass of the log macros' port B (clk_reg)             150
trg_regs_mbist      top   memory test start, status and reset flag                  100
=================== ===== ================================================= ===========

The tile's units come to about 19,000 cells. With about 3,000 scan flip-flops
for its pipeline, settings and broadcast registers, the tile comes to the
22,000 cells of the specification (Function). The top's units come to about
26,800 cells against the 30,000 of the specification, and the difference is
left for the sample input registers, clock buffers and hold repair.

The memory test's units synthesize to 396 cells for each feeder engine, 351
for the log engine, 241 for the read pass and 140 in the register block,
2,316 in all against the estimate of 2,300 (run r16).

At N = 6 the tile synthesizes to 19,181 cells, 3,346 of them flip-flops, and
the top's own logic to 25,000 cells, 7,730 of them flip-flops, so the block
has 101,724 synthesized cells. Placement repair and the clock tree bring the
tile to about 24,600 cells and the top to about 40,000 (run r08).

SRAMs, clock gates and synchronizers are used only through the wrappers
``trg_sram_sp64x64``, ``trg_sram_tp256x32``, ``trg_clock_gate``
(sg13g2_slgcp_1), ``trg_sync`` (two-stage synchronizer) and
``trg_reset_sync``.

3 Function
==========

The function is defined bit for bit by the interface specification and its
reference model. The table below gives the unit that implements each part and
the section of the interface specification that defines it.

=========================================== =================== ==========
Function                                    Units               Section
=========================================== =================== ==========
Cycles, timestamps, intervals and validity  control, tile       4
Crossings, fractions, first-N rule, overrun compare to scatter  5.1 to 5.3
Restart and channel state S                 compare, bcast      5.4, 5.5
Pulse widths, runts, qualified tile event   qualify             5.6 to 5.9
Deskew and blanking                         feeder              6
Register port, shadows and commands         regs, control       7
Pattern, arm, stop and trigger selection    merge               8.1 to 8.4
Event log                                   log, regs           8.5
Trigger holdoff (release 1.3)               merge, regs         8.6
Sizing and latency                          all                 9
=========================================== =================== ==========

Samples flow without stalls. All stages advance on each cycle, and a cycle
whose word is not valid is carried as an empty cycle.

Settings are written to shadow registers and become applied values only on
the cycle of an ``APPLY`` command. The applied values of a cycle travel through
the pipeline with that cycle's samples. Both ends of an interval are then
compared against the same threshold, and each stage works with the values of
its cycle.

Commands are scheduled by ``trg_control``. It holds one pending command with
its 16-bit target, picks the first matching cycle at least 32 cycles after the
``CMD`` write reaches ``clk_acq``, and issues the marks ahead of that cycle: to
the feeders as early as their read path needs, and onto the broadcast so that
tile 0 samples them three edges before the cycle. Each tile delays the marks by
3 - hop edges, which brings all four tiles to the same cycle, and carries them
north on ``xing_cmd``. The merge acts on the marks of tile 0 alone, which is why the
bundle of a cycle without samples still carries ``xing_cycle`` and
``xing_cmd``. The merge's copy of the configuration writes is delayed
by as many edges as those marks take to reach it. The merge then applies the
shadow values of the command's cycle, as the tiles and feeders do.

Besides S after each interval, each tile sends S before interval 0
(``xing_state_prev``). The merge forms the state vector at the start of a cycle
from these, so it can tell a state loaded at a restart from a crossing in
interval 0. Every ``APPLY`` restarts all four channels and drops the pattern
measurement, whatever values it changes. An ``ARM`` is applied at the start of its cycle,
before that cycle's events, so a trigger in the arm cycle disarms the engine in
single mode. The armed state and the single-mode disarm form a one-cycle loop
in the trigger select stage. The pattern-true start time is also carried from
cycle to cycle, in the last-rise stage.

4 Pipeline and latency
======================

The register count of each section is given in the interface specification
(section 9). The table below gives the edge at which the last register of each
section loads, for the word that enters a tile's input register at edge c.

====================== ========= ===========
Section                Registers Last edge
====================== ========= ===========
Tile input             2         c + 1
Compare and select     2         c + 3
Interpolate            3         c + 6
Scatter and qualify    4         c + 10
Tile output            1         c + 11
Merge transport        2         c + 13
Merge                  5         c + 18
Output                 1         c + 19
====================== ========= ===========

The trigger for an event of cycle c is therefore on ``trig_`` from edge
c + 19, which is 20 registers against the limit of 21, with one in hand. The
feeder's fixed latency (L = 7) and the channel's deskew lie ahead of the tile
and outside that count.

The interpolate section sets the stage count. One step of the restoring
division (a 9-bit compare and subtract with the remainder multiplexer) takes
about 2.46 ns at the slow corner with OCV. Two steps take 4.9 ns of the
6.666 ns period and leave about 1.7 ns for the register overhead, the 0.2 ns
uncertainty and wiring. The five quotient bits therefore take three stages
(2 + 2 + 1). The operands a and d are formed in the compare section, and the
first divider stage starts from a register.

5 Memories
==========

The memories are the PDK's SRAM macros. Their sizes, listed below, are taken
from the macros' LEF and are larger than the area estimates in the
specification (Function), which were 0.04 and 0.07 mm2.

================================ ===== =============== ========= ==========================
Macro                            Count Size (um)       Area mm2  Use and clocks
================================ ===== =============== ========= ==========================
RM_IHPSG13_1P_64x64_c2_bm_bist   16    784.48 x 64.36  0.0505    deskew, four per channel,
                                                                 clk_acq
RM_IHPSG13_2P_256x32_c2_bm_bist  2     702.83 x 136.97 0.0963    event log, port A writes
                                                                 on clk_acq, port B reads
                                                                 on clk_reg
================================ ===== =============== ========= ==========================

The bit masks are all ones, and A_DLY and B_DLY are tied to 1. Each macro's
BIST pins are driven by the memory test of section 12, and each wrapper gates
the functional memory enable for the test's quiet cycles.

5.1 Feeder
----------

Each feeder holds 128 words of 128 bits, which is 16,384 bits, in four 64 x 64
macros. It writes two words (256 bits) on even cycles and reads 256 bits on odd
cycles, with A_REN low on write cycles. The macro's clock-to-output is 5.2 to
5.5 ns at the slow corner, so read data is captured on the second edge after
the read, by a register enabled only on that edge. This is a two-cycle
multicycle path, and an RTL assertion checks that the capture register loads
only on the second edge after a read.

A 128-bit register holds the high half of a read one cycle longer, and the
output multiplexer chooses by the parity of L + D. This serves both parities
of deskew. With one input register the depth fits exactly, and L is odd
(L = 7). The valid bits are delayed in a 128-entry register file beside the
macros, since the sample word has no spare bit. A deskew change takes effect
only through ``APPLY`` and blanks the valid bits as the interface specification
(section 6) requires.

5.2 Event log
-------------

Record i is written at address i of both macros (low word and high word) on
port A, and read on port B. The macro has no handling of a read and a write to
one address. The ``clk_reg`` side therefore reads only below its copy of the
record count, which may lag the true count but never leads it, and returns 0
without enabling port B above it. ``LOG_CLEAR`` is not scheduled on a target
cycle. It empties the log as soon as the write reaches ``clk_acq``, and the log
still holds a contiguous run of the trigger sequence.

5.3 SRAM input hold
-------------------

Each feeder register drives its macro's input pin directly, and the macros
need a long input hold against that register's clock-to-output. Repaired
with hold buffers alone, this would take about 2,200 cells in the feeder
strips. The macros' clock pins are therefore tapped 1.40 ns ahead of the
mean clock of their feeder's registers at the slow corner (section 8.5).
The advance is made of the tree's buffers and shrinks with the tree, which
runs at 0.44 of its slow delay at the fast corner (the feeders' registers at
1.31 to 1.38 ns against 2.94 to 3.13 ns at sign-off, run r17). A register
behind the feeder's clock gate shares only the root buffer with the macro,
so the 5% OCV derate applies to both clock paths almost whole, about 3.0 ns
to the register and 1.6 ns to the macro at the slow corner.

The budget of the earliest register on ``A_DIN``, which binds, is given
below. The macro's hold comes from its Liberty views at clock slews of 0.05
to 0.2 ns and data slews of 0.02 to 0.11 ns, and the clock-to-output is the
least of sg13g2_sdfrbpq_1 into one macro pin. The registers' spread around
their feeder's mean is that of the sign-off clock arrivals of run r17.

================================================ ============ ============
Item (ns), ``A_DIN``, advance of 1.40 ns         Slow corner  Fast corner
================================================ ============ ============
Macro hold, rise and fall                        0.86 to 1.09 0.28 to 0.44
Hold uncertainty                                 0.05         0.05
OCV on both unshared clock paths                 0.23         0.10
Earliest register ahead of its feeder's mean     0.22         0.12
Less the least clock-to-output                   -0.30        -0.13
Wire from the register to the pin                0.00         0.00
Advance needed, with the largest hold            1.29         0.58
Advance built                                    1.40         0.62
Left                                             +0.11        +0.04
================================================ ============ ============

The same budget, with the OCV of each advance, gives the results below. The
first plan of about 0.7 ns counted the hold at the slow corner alone and
left out the uncertainty, the OCV and the registers' spread. It leaves the
earliest registers 0.29 ns short at the fast corner, where the advance has
shrunk to 0.31 ns, and trials in the flow with 0.7 and 1.2 ns both missed
there. 1.40 ns is the least tenth that meets both corners.

=========== ============= =============
Advance     Left, slow    Left, fast
=========== ============= =============
0.7 ns      -0.63 ns      -0.29 ns
1.2 ns      -0.10 ns      -0.06 ns
1.3 ns      0.00 ns       -0.01 ns
1.40 ns     +0.11 ns      +0.04 ns
=========== ============= =============

Each tap takes its clock from an existing buffer of the register tree, so it
lands within about 0.35 ns of its target (1.07 to 1.54 ns after the clock
tree of run r17). Release 1.4 sets the taps again on the global routes and
on the routed extraction, from the register tree's root down, and read with
the fitted parasitics they reach only 0.95 to 1.04 ns: the tap's own delay
across its four macros leaves no buffer of the register tree early enough.
The ``A_DIN`` pins then take 1,454 hold cells, against 726 in run r22
(section 15.5). The pins under a tap that lands short take a hold buffer
each. Before repair, 130 ``A_DIN`` pins missed hold at the fast corner and 68
at the slow (run r17), where taps 0.37 to 0.88 ns ahead had needed 2,085
hold buffers into the SRAMs (run r03). At sign-off the least ``A_DIN`` hold
slack of the feeders is +0.11 ns at the fast corner and +0.34 ns at the slow
(run r17).

The write and address paths give up the advance in setup. At the slow corner
they keep 6.666 - 0.2 - 1.40 - 0.23 = 4.84 ns, after the setup uncertainty
and the same OCV, for the register's clock-to-output of up to 0.45 ns, the
wire and the macro's setup, which is below 0 on ``A_DIN`` and ``A_ADDR`` and
at most 0.53 ns on ``A_WEN`` and ``A_MEN``. The least setup slack into the
feeder macros at sign-off is 1.52 ns on ``A_REN``, 2.68 ns on ``A_ADDR`` and
3.80 ns on ``A_DIN`` (run r17). The read path gains the whole advance: the
macro's clock-to-output starts 1.40 ns before the capture register's clock,
and the least slack of the feeders' two-cycle read at sign-off is 7.54 ns
(run r17).

Port A of the log macros is tapped in the same way, against the log's
registers. Port B runs on ``clk_reg`` from a leaf of that clock's register
tree, with no advance, and its inputs take hold buffers where they need
them.

6 Clocks, resets and crossings
==============================

The two functional clocks are asynchronous to each other. They are listed
below with their domains.

======== ================== =================== ==========================================
Clock    Function           Shift               Domain
======== ================== =================== ==========================================
clk_acq  150 MHz, 6.666 ns  25 MHz, 40 ns       tiles, feeders, merge, control, register
                                                file, log write
clk_reg  50 MHz, 20 ns      25 MHz, 40 ns       register port, ID, log read, count copy
======== ================== =================== ==========================================

Each reset port is active low. It is asserted asynchronously and released
through a two-stage reset synchronizer in its own domain. The domain runs
from the third rising edge at which the port is high. The tiles receive the
top's synchronized ``clk_acq`` reset. While ``scan_mode`` is 1 the reset
synchronizers pass their ports straight through, so a 0 shifted into its second
stage cannot reset the domain.

Each domain sees the other domain's reset through a reset synchronizer in its
own clock followed by a two-stage synchronizer. It uses the result only as a
synchronous clear of its side of the handshake, and starts no new transfer
until that clear has taken effect. No flip-flop of the handshake is cleared
asynchronously by the other domain's reset, because logic that is running may
be sampling it at that moment.

The crossings are listed below. No other signal passes between the domains.

================================= ========== ==============================================
Signal                            Direction  Method
================================= ========== ==============================================
request                           reg to acq two-stage synchronizer
address, write flag, write data   reg to acq held without reset, copied in clk_acq where
                                             the synchronized request rises
acknowledge                       acq to reg two-stage synchronizer
read data and record count        acq to reg held without reset, copied in clk_reg where
                                             the synchronized acknowledge rises
clk_acq reset                     acq to reg reset synchronizer and two-stage synchronizer,
                                             synchronous clear of the clk_reg side and of
                                             the count copy
clk_reg reset                     reg to acq reset synchronizer and two-stage synchronizer,
                                             synchronous clear of the clk_acq side
log records                       acq to reg two-port macro, read only below the count copy
memory test pass request          acq to reg two-stage synchronizer
memory test pass acknowledge      reg to acq two-stage synchronizer
memory test pass fail bits        reg to acq held while the acknowledge is up, copied in
                                             clk_acq where the synchronized acknowledge
                                             is seen
clk_reg reset flag (memory test)  reg to acq the clk_reg reset view above, sampled by the
                                             log engine as an abort
memory test words on the log      acq to reg two-port macro, port B read only while the
                                             clk_acq side waits for the pass
================================= ========== ==============================================

The register file lives in ``clk_acq`` and sends each write on the
configuration bus (``cfg_valid``, ``cfg_addr``, ``cfg_data``) to the broadcast
and to the merge. ``ID``, the log and unused addresses are served in ``clk_reg``
without a crossing. The interface specification defines the count copy
(sections 8.5 and 11.4) and what a reset of one domain alone does at the ports
(section 7.4).

7 Floorplan
===========

7.1 Tile
--------

The tile's width is fixed at 920 um by the tile row (section 7.3). Its height
follows from the cell area at placement, after placement repair and before
the clock tree, which must fill 67% to 68% of the core. The plan sized it from
the register count, and it was sized again from measured areas at N = 6 (run
r08), as derived below.

============================================== ==========================
Item                                           Value
============================================== ==========================
Synthesized area, flip-flops as scan flops     361,512 um2
Placed area, with taps, port buffers, repair   399,444 um2 (+10.5%)
Core at 67.5%                                  591,700 um2
Core width, 920 - 2 x 4.8 um                   910.40 um
Core height, 173 rows of 3.78 um               653.94 um
Die, with 3.78 um above and below the core     920 x 661.50 um
Die area                                       608,580 um2
Placed utilization                             67.12%
============================================== ==========================

The scan flip-flop is sg13g2_sdfrbpq_1 or sg13g2_sdfrbp_1. The plan's
estimate of 3,000 scan flip-flops and 19,000 other cells came to 399,500 um2,
which the measured placement matches. The die stays under the 620,000 um2 of
the tile's limits.

From release 1.4 the floorplan script computes the rows itself from the
synthesized area, with the growth of 1.083 that placement showed once the
tile's input padding fell, for 67.5%: 169 rows, a 920.00 x 646.38 um die
(594,670 um2) and 67.44% after placement (section 15.6, run r24).

7.2 Top outline and utilization
-------------------------------

Utilization at the top counts the placed standard cells, the SRAMs and the
tiles over the L-shaped core::

    utilization = (A_cells + A_sram + A_tiles) / A_core

The core is sized so that this comes to 61% to 62% after placement, with a
core margin of 5 um. The width is fixed by the tile row at
140 + 4 x 920 + 3 x 19.84 + 20.48 = 3,900 um (the channels are rounded down to
whole sites). The height is the larger of what the utilization needs and the
bands below with a north band of 200 um, rounded up to whole rows. The table
gives the plan's estimate and the measured figures at N = 6 (run r08).

============================================== ============== ==============
Item                                           Plan           Measured
============================================== ============== ==============
Tile                                           920 x 640 um   920 x 661.5 um
Four tiles                                     2.355 mm2      2.434 mm2
16 feeder macros                               0.808 mm2      0.808 mm2
2 log macros                                   0.193 mm2      0.193 mm2
Top cells, placed                              0.420 mm2      0.725 mm2
Sum                                            3.776 mm2      4.160 mm2
Core                                           6.09 mm2       6.766 mm2
Outline height                                 1,720 um       1,878.66 um
Die bounding box                               6.71 mm2       7.327 mm2
Outline area, less the 1,910 x 260 um notch    6.21 mm2       6.830 mm2
Placed utilization                             62%            61.59%
============================================== ============== ==============

The top's cells were estimated at 30,000 cells of about 14 um2. They
synthesize to 25,000 cells of 536,994 um2, and the scan flip-flops, port
buffers and placement repair bring them to about 725,000 um2 placed, a factor
of 1.35 that the floorplan script applies to the synthesized area.

With the memory test the top synthesizes to 27,247 cells of 576,288 um2.
The outline grows to 3,900 x 1,901.34 um, a bounding box of 7,415,226 um2
within the top's limit of 7,496,000 um2 and an L of 6.919 mm2 under 7 mm2,
and the placed utilization is 61.43% (run r17). With release 1.4's smaller
tile the outline is 3,900 x 1,882.44 um, a bounding box of 7,341,516 um2
and an L of 6.845 mm2, at 61.42% after placement (run r24). The
outline is an L, with the notch at the southeast corner for the deserializer,
and stays under the 7 mm2 limit of the specification (Function) and the
7,496,000 um2 bounding box of the top's limits. Coordinates below are in um from
the southwest corner, with H_t for the tile height.

7.3 Bands
---------

The bands follow the data flow from the notch to the north edge, as listed
below.

=============== ======================= ====================================================
Band            Extent (um)             Content
=============== ======================= ====================================================
North           y 780 + H_t to the      merge transport registers above each tile, merge
                north edge, 200 or more stages spread along the band, ``trig_`` registers at
                                        the pins
Tiles           y 780 to 780 + H_t      four tiles of width 920 um on a 939.84 um pitch
                                        from x = 140, with 19.84 um channels
Feeders         y 260 to 780            under each tile its feeder, four macros in two
                                        facing pairs with a side channel on the east side
Southwest leg   y 0 to 260, x < 1,990   register block, log macros, input registers of
                                        channels 0 and 1
West column     x 0 to 140              control and broadcast source at tile 0's west edge,
                                        configuration and log buses to the north band
=============== ======================= ====================================================

Tile k lies from x = 140 + 939.84k to x = 1,060 + 939.84k, and the tiles stand
on the row grid at y = 778.68. The three channels lie at x 1,060 to 1,079.84,
1,999.84 to 2,019.68 and 2,939.68 to 2,959.52. They are closed to cells and
hold no rows, so that no rail or via stack takes their tracks, and 20.48 um
are left east of tile 3. The west column was widened from the plan's 120 um,
since its vertical tracks ran short beside the register file (run r09). The four tile buses converge in the north band,
away from the feeder macros, which block Metal1 to Metal4.

The control and the register file are held in the west column by a
placement region. It takes their flip-flops and the logic cells that those
flip-flops reach first through nets of fanout 16 or less, about 2,400 cells
and 82,000 um2 in all. Left free, the two units moved into feeder 0's logic
strip once the memory test was added, and the global route overflowed there
(run r16). The region holds them through global placement only and is
removed before legalization. The legalizer and the tree builder keep every
cell that is not a member out of a region, so while it stood, the clock,
port and repair buffers of the column's own nets were placed up to 650 um
from their loads, and the top missed setup by 0.641 ns (runs r16 and r17). The
corner east of the column, from x = 140 to 212 and from the
top of feeder 0's upper SRAM to the tile row, holds no rows. The column's
buses turn east and enter tile 0's west edge there, and the rails' via
stacks to the TopMetal1 strap above it took the tracks that they need.

7.4 Feeder band and SRAM placement
----------------------------------

Each feeder sits directly under its tile and is as wide. Its four macros take
784.48 um from the tile's west edge, which leaves a side channel of 135.5 um on
the east side for the vertical buses. At most about 300 wires run vertically
there (the 128-bit halves between the two pairs and the 129-bit word to the
tile), against about 520 tracks on Metal2 and Metal4. The macros' signal pins
all lie on one long edge. Each pair therefore faces a logic strip, with the
lower macro flipped (MX) and the upper one unflipped (R0). The stack from south
to north is listed below. Macros keep a halo of 4 um on their pin edge and
2 um elsewhere.

==================== ===================== ===========================================
Element              y (um)                Use
==================== ===================== ===========================================
Margin               260.00 to 268.00      above the notch and the leg
Macro, MX            268.00 to 332.36      pair A, pins up
Logic strip A        332.36 to 437.00      pair A registers, pairing of input words
Macro, R0            437.00 to 501.36      pair A, pins down
Gap                  501.36 to 516.36      backs of the pairs, closed to cells
Macro, MX            516.36 to 580.72      pair B, pins up
Logic strip B        580.72 to 685.36      pair B registers, hold register, output
                                           multiplexer
Macro, R0            685.36 to 749.72      pair B, pins down
Clock and pin gap    749.72 to 780.00      H-tree branches, access to the tile's south
                                           pins
==================== ===================== ===========================================

The two log macros lie along the south edge of the leg at x 130 to 832.83 and
852.83 to 1,555.66, flipped (MX) so that their pins face a logic strip of
about 115 um under feeders 0 and 1. The input registers of channels 0 and 1
sit east of them, beside the notch pins. Those of channels 2 and 3 sit at the
foot of their feeders' side channels, directly above their pins.

7.5 Wiring across the tile row
------------------------------

The tile row is a wall for the top's wiring. Top nets cross it vertically only
in the west column and the three channels, on Metal2 and Metal4 (about 40
tracks per layer in each channel and 290 in the west column), and run over the
tiles only east to west on Metal5 between the tile's straps. Only narrow
traffic crosses it: the configuration bus, the log write record and the status
bits, about 130 wires. The router takes the log write record through the
channel between tiles 0 and 1, the shortest way from the merge to the log,
where 42 nets cross the mouth of the channel (run r09), and the rest through
the west column.

7.6 Pin edges
-------------

The top's pins are placed on the edges listed below.

============================== ===================================== ==============
Ports                          Edge                                  Layers
============================== ===================================== ==============
``smp_ch0_*``, ``smp_ch1_*``   notch west edge (x = 1,990, y 0 to    Metal3, Metal5
                               260)
``smp_ch2_*``, ``smp_ch3_*``   notch north edge (y = 260), under the Metal2, Metal4
                               side channels of feeders 2 and 3
clk_acq, rst_acq_n             notch north edge beside the inner     Metal4
                               corner (x = 1,990)
``trig_*``                     north edge                            Metal2, Metal4
``reg_*``, clk_reg, rst_reg_n  west edge                             Metal3, Metal5
``scan_*``                     west edge                             Metal3, Metal5
============================== ===================================== ==============

The tile's pins follow the data flow, as listed below. The broadcast enters on
the west edge and leaves on the east edge at identical offsets, so neighbouring
tiles connect by straight wires across the 20 um channel.

============================== ===================================== ==============
Ports                          Edge                                  Layers
============================== ===================================== ==============
smp_data, smp_valid            south edge, over the feeder's side    Metal2, Metal4
                               channel (x 790 to 915 in the tile)
clk_acq, rst_acq_n             south edge, centre                    Metal2, Metal4
scan_en, scan_mode             south edge, beside the clock          Metal2, Metal4
``xing_*``, ``qual_*``         north edge                            Metal2, Metal4
``bcast_in_*``, scan_in        west edge                             Metal3
``bcast_out_*``, scan_out      east edge, same offsets as west       Metal3
============================== ===================================== ==============

8 Clock tree
============

8.1 Structure
-------------

``clk_acq`` enters at the inner corner of the notch and climbs the 20 um gap
between feeders 1 and 2 to the gap under the tile row. There an H-tree branches
at x = 1,050 and x = 2,930, next to the channels between tiles 0 and 1 and
between tiles 2 and 3, and ends at the four tile clock pins at the centres of
their south edges (x = 580, 1,520, 2,460 and 3,400). All four pins are thus
at equal wire length from the root. Taps from the same gap feed the feeders,
and taps up the west column and the channels feed the north band. ``clk_reg``
enters on the west edge and feeds the register block and port B of the log.

8.2 Skew and insertion budgets
------------------------------

The specification (Targets) allows 0.8 ns of skew across tile port
registers, 2.7 ns of insertion in the tile and 5.1 ns through the
hierarchy. The clock plan gives the tree design values inside those limits,
and the tile's port budgets are derived from them (section 8.3). The values
are kept in ``flow/common/clock_plan.tcl``. The top's clock check
(``make check_clock_latency``) holds every top layout to them at the slow
corner, and the tile's abstract refuses to write its views when its port
registers miss them. They are listed below.

============================== ============================================ ==========
Item                           Design value                                 Limit of
                                                                            the spec
============================== ============================================ ==========
Tile clock pins                within 0.05 ns of each other, at most        0.8 ns,
                               1.8 ns from the root                         5.1 ns
Tile port registers            within 0.10 ns of their mean, which is at    2.7 ns
                               most 1.2 ns from the pin
Top registers at tile ports    from 0.10 ns early to 0.60 ns late against   5.1 ns
                               the pin arrival plus the tile's
                               port-register mean
============================== ============================================ ==========

Two port registers in different tiles then differ by at most 0.25 ns. The
top's registers at the ports are the feeders' output registers, the merge's
transport registers, the broadcast source and the chain flops that feed
tile 0, and the reset synchronizer. The top's tree delays the tile pins so
that the tile's port-register mean, which the tile's abstract measures on
its routed extraction and writes to ``trg_tile.clock`` beside its views,
meets the mean of those registers. The registers' own tree leaves them
later than that by up to its skew, so the late bound is the wider one.
Release 1.3 took the tile's latency as a fixed 0.93 ns against a port mean
of 0.80 ns, which left the top's port registers 0.23 to 0.61 ns late (run
r22). No register is clocked early or late on purpose: the tile's tree
builder has no skew bound to spend on timing.

8.3 Boundary budgets
--------------------

Paths between tiles, and between a tile and the top, are budgeted from the
mean clock arrival at the tile's registers. The launching register may lie
early or late against the capturing tile's mean by the design values of
section 8.2, and 5% OCV is added on the clock path that the two ends do not
share, taken whole: 3.0 ns of launching clock (pin and port-register mean)
and 1.8 ns of capturing pin path for a tile launch, and 3.6 ns and 1.8 ns
for a top launch. The capturing tile's own clock path is derated in its own
timing. The terms are below, in ns, at the slow corner, where the clock
paths are longest. At the fast corner the same paths are shorter, so the
same budgets hold there with room, and scan shift uses the same tree and
edges at 40 ns.

====================================== ======= ======= ====== ====== ====== ======
Launch                                 Early   Late    OCV    Wire   Hold   Setup
====================================== ======= ======= ====== ====== ====== ======
Neighbouring tile (west inputs)        0.15    0.15    0.24   0.10   0.39   0.49
Top register (south inputs, reset,     0.10    0.60    0.27   0.10   0.37   0.97
tile 0's west inputs)
====================================== ======= ======= ====== ====== ====== ======

The same terms at the fast corner and in scan shift are below. The tree
runs at about 0.44 of its slow delay at the fast corner (section 5.3), so
the clock paths, the OCV on them and the spreads shrink by that factor. The
early and late terms are kept at their slow values, since the clock plan
bounds them at the slow corner only. Scan shift uses the same tree and
edges, so its hold terms are those of the functional mode at each corner,
and its setup has 40 ns.

=================================== ====== ====== ====== ========= ========
Launch, corner or mode              Early  OCV    Hold   Budget    Left
=================================== ====== ====== ====== ========= ========
Neighbouring tile, slow             0.15   0.24   0.39   0.40      0.01
Neighbouring tile, fast             0.15   0.11   0.26   0.40      0.14
Top register, slow                  0.10   0.27   0.37   0.40      0.03
Top register, fast                  0.10   0.12   0.22   0.40      0.18
=================================== ====== ====== ====== ========= ========

The early column is the pin spread and the port register's distance from
its mean for a tile launch, and the top's early bound for a top launch.
Hold needs the early terms and OCV, and setup the late terms, OCV and the
wire across a 20 um channel. Every input gets -0.4 ns for hold, which
covers both kinds of launch. The maximum delays keep release 1.3's split of
the 6.466 ns that remain of the period after the setup uncertainty, as
below.

======================================= ============== ==============
Ports                                   Minimum (ns)   Maximum (ns)
======================================= ============== ==============
``smp_data``, ``smp_valid`` (in)        -0.4           3.8
``rst_acq_n`` (in, recovery, removal)   -0.4           3.0
``bcast_in_``, ``scan_in`` (in)         -0.4           3.2
``bcast_out_``, ``scan_out`` (out)      0.0            4.3
``xing_``, ``qual_`` (out)              0.0            3.8
======================================= ============== ==============

A west path takes 2.166 ns in the launching tile, 0.49 ns of window and
3.266 ns in the capturing tile, 5.922 ns in all, which leaves 0.54 ns. A
south or north path takes 2.666 ns on each side and 0.97 ns of window,
6.302 ns, which leaves 0.16 ns. The reset leaves one synchronizer in the top
for all four tiles and gets 3.0 ns, which leaves the tile 3.466 ns for its
reset tree and removal padding. The top is timed with the tile's Liberty
models, and flat timing of the boundary paths must agree with the models to
within 100 ps. Release 1.3 budgeted -0.9 ns on the west inputs and -0.6 ns
on the south inputs and the reset, from the specification's outer limits
of 0.8 ns of skew and 5.1 ns of unshared clock. That padded each west input
with about 2.3 ns of delay cells at the slow corner.

8.4 Tile timing views
---------------------

Each corner's view is written in a session of its own, from the routed tile
with its own extraction and from the functional constraints without a
driving cell, because the writer would count that cell into every arc. The
contents of a view are listed below.

=============================== ==============================================
Arc                             Content
=============================== ==============================================
Clock to every output           two groups a pin, for the shortest and the
                                longest path from ``clk_acq``, not derated
Setup and hold at every input   the tile's clock and data paths, with the
                                tile's 5% derates applied
=============================== ==============================================

The top derates a view's delay arcs as it derates any cell, early for hold
and late for setup, and leaves its setup and hold arcs as they are. Both
ends of a path between tiles are then derated once, as in flat timing. Gate
inputs are timed one at a time in the views, in the flat and model timing
of the top and at sign-off alike. A timer that takes two inputs of one gate
as switching together speeds up that gate in flat timing alone, where two
registers of tile 0 load one constant (its hop index), and no view of the
tile can follow that (run r13).

8.5 SRAM clock taps
-------------------

The port A clock pins of the SRAMs, functional and BIST, hang on a tap
buffer of their own for each feeder and on one between the two log macros.
Each tap takes its clock from the buffer of the register tree that brings it
nearest to 1.40 ns ahead of the mean clock of its feeder's or the log's
registers at the slow corner, as section 5.3 derives. Port B of the log
macros is clocked from a leaf of the ``clk_reg`` tree. Hold into the macros
is checked at the fast and slow corners after clock tree synthesis.

9 Power grid
============

The supply nets are VDD and VSS. The macros' VDDARRAY! pin is joined to VDD.
The grid layers of each level are listed below.

====== ============================= ==================================================
Level  Layer                         Use
====== ============================= ==================================================
Tile   Metal1 rails                  standard-cell rows
Tile   Metal4 straps, vertical       join the rails to Metal5, 75.6 um pitch
Tile   Metal5 straps, horizontal     supply pins of the tile, 75.6 um pitch
Top    Metal1 rails                  standard-cell rows of the top
Top    TopMetal1 stripes, vertical   main grid, 2 um wide, joined straight to the
                                     rails, 75.6 um pitch
Top    Metal5 stripes, horizontal    over each macro only, across its Metal4 supply
                                     pins, joined to TopMetal1
Top    TopMetal1 to Metal5 vias      onto the tiles' Metal5 pins
====== ============================= ==================================================

Over the open core the top has no Metal5 stripes, because their via stacks
down to the rails left no room. Each rail joins a TopMetal1 stripe by a via
stack as wide as the stripe, which takes Metal2 to Metal4 tracks, so the
stripes are 2 um wide (run r09). The tile's Metal5 straps leave most Metal5
tracks free, and its LEF blocks Metal5 only at the straps. Top signals can
therefore cross the tile east to west.
TopMetal2 is left to the chip.

The static IR drop limit of 3% per rail is divided between the levels, because
their drops add. The tile may drop 1.5% from its Metal5 pins to any cell, and
the top 1.5% from its TopMetal1 stripes to any top cell, macro pin or tile pin.

10 Constraints and modes
========================

Constraints are written per level and per mode. The names used are the levels
``trg_tile`` and ``trg_top``, the clocks ``clk_acq`` and ``clk_reg`` and the
modes ``func`` and ``shift``. The clocks of each mode are below. Uncertainty is
0.2 ns for setup and 0.05 ns for hold, and 5% OCV is applied at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners. The OCV derate is 0.95 on
early and 1.05 on late cell and net delays, on clock and data paths, at both
levels. Library setup and hold checks are not derated.

====== ================================ =================================================
Mode   Clocks                           Case settings
====== ================================ =================================================
func   clk_acq 6.666 ns, clk_reg 20 ns  scan_mode = 0, scan_en = 0
shift  clk_acq 40 ns, clk_reg 40 ns     scan_mode = 1, scan_en = 1, rst_acq_n = 1,
                                        rst_reg_n = 1
====== ================================ =================================================

The port budgets of the top in ``func`` mode are below. They are counted from
the mean clock arrival at the registers.

========== ======== ================== ================== ==========================
Ports      Clock    Input delay        Output delay       Left inside
========== ======== ================== ================== ==========================
``smp_*``  clk_acq  0 to 2.7 ns                           3.766 ns to the register
``trig_*`` clk_acq                     0 to 3.3 ns        3.166 ns from the register
``reg_*``  clk_reg  0 to 10 ns         0 to 10 ns         9.8 ns each way
========== ======== ================== ================== ==========================

The tile's port budgets are those of section 8.3. The timing exceptions, each
with its reason, are these:

- The feeder's SRAM read data has a multicycle path of 2 for setup and 1 for
  hold, from the macro clock to the capture register, because that register is
  enabled only on the second edge after the read (section 5.1). The memory
  test's reads of the feeder macros use the same register, and its reads of
  the log macros' port A have a capture register of the same kind, with the
  same exception. The RTL assertion covers both.
- The BIST enable pins have no timing arc in the macros' Liberty, so their
  paths are bounded by a maximum delay of one period of the port's clock. The
  quiet cycle on each side of a change (section 12.2) leaves that period for
  the enable to settle before the first operation.
- Paths between ``clk_acq`` and ``clk_reg`` are bounded by a maximum delay of
  one ``clk_acq`` period (6.666 ns), counted without clock latency, and are not
  cut. The held address, data and read data are stable for at least two edges
  of the receiving clock before they are copied.
- In ``func`` mode the reset ports reach only the clear pins of their reset
  synchronizers, and that path is declared false, because the synchronizer
  releases the domain in its clock. The synchronized resets are timed for
  recovery and removal.

11 Test
=======

Every flip-flop is a scan flip-flop, and each chain holds flip-flops of one
clock domain only. The chains are stitched by location, with the scan ports
declared in the RTL of both levels. The chains at the top are listed below.

===== ======== ====================================================================
Chain Clock    Content and route
===== ======== ====================================================================
0     clk_acq  westernmost top flip-flops, then half of each tile's flip-flops,
               scan_in west, through tiles 0 to 3, back to the west edge
1     clk_acq  the next top flip-flops, then the other half of each tile's
               flip-flops, same route
2     clk_acq  the rest of the top's clk_acq flip-flops
3     clk_reg  the top's clk_reg flip-flops
===== ======== ====================================================================

The chains of one clock domain are within 1% of each other in length. Each
tile's two chains hold equal halves of its flip-flops (1,673 each at N = 6),
and the top shares out its own clk_acq flip-flops so that chains 0 to 2
hold 7,117, 7,117 and 7,116 in release 1.2 (run r18), and 7,152, 7,184 and
7,148 with the holdoff ECO (section 13.3). The floorplan check holds the
balance.

Each tile has two chains, entering on its west edge and leaving on its east
edge. The clock gates are sg13g2_slgcp_1 with their test enable on
``scan_mode``, so they stay open in both shift and capture. In scan mode the
reset synchronizers pass their reset ports through, and the shift constraints
hold both reset ports inactive. The SRAMs are not on the chains. Their BIST
enables are held at 0 while ``scan_mode`` is 1, and they are tested by the
memory test of section 12.

The top-level testbench prints ``FIGURE channel_samples_per_cycle``,
``FIGURE interpolated_per_threshold_cycle`` and
``FIGURE trigger_latency_cycles`` from its sustained workload run
(``test=workload``).

12 Memory test
==============

Release 1.2 adds a memory built-in self-test (MBIST) of the 18 SRAMs. A chip
cannot add test logic inside a hardened partition, so the test is part of the
top. It runs in functional mode, is started and read over the register port,
and adds no port, clock or mode. The tile is unchanged. Its registers and what
is seen at the ports are defined in the interface specification (section 11).

12.1 Engines
------------

Every macro is tested through its own BIST pins. The macro selects them while
its BIST enable is 1, so no functional path gains a multiplexer. Each BIST
clock pin shares the clock net of its port's functional clock pin: the early
tap of section 8.5 on port A, and the ``clk_reg`` leaf on port B of the log
macros. The input hold budget of section 5.3 therefore holds for the BIST
inputs of port A too.
The BIST data input is the background or its inverse by bit parity, and the
bit mask selects every bit. Every BIST enable is gated with ``scan_mode``.

The engines are listed below.

=================== ======== ================================= ========================= ============
Engine              Clock    Memories and result               Placement                 Length
=================== ======== ================================= ========================= ============
trg_mbist_feeder    clk_acq  the four macros of one feeder in  the feeder's logic strip  1,412 cycles
(one per feeder)             step, 4 fail bits
trg_mbist_log       clk_acq  both log macros through port A,   beside the log macros     about 6,150
                             then the address words, 2 fail                              cycles
                             bits
trg_mbist_pass      clk_reg  both log macros through port B,   beside the log macros     2 x 262
                             read only, fail bits to the log                             cycles
                             engine
trg_regs_mbist      clk_acq  start, status, reset flag         register block
=================== ======== ================================= ========================= ============

Each port of a log macro is tested on its own functional clock, so no data
path crosses between the clocks inside the test. A read through port B cannot
find a fault in port B's address decoder on a background, because many words
hold the same value. Port A therefore writes every word with its own address
after the March, the pass reads all 256 words through port B against those
values, port A writes the inverse, and the pass reads again.

12.2 Pace and quiet cycles
--------------------------

The test keeps the rhythm of the feeder: one operation a cycle, the read
enable low on write cycles, and at most one read every second cycle. Read data
of a ``clk_acq`` port is captured on the second edge after the read, by the
feeder's capture register or the log engine's own, under the multicycle path
of section 10, and compared one stage later. Port B reads once a ``clk_reg``
cycle, captures on the next edge and compares one stage later. A sticky fail
bit is kept for each macro.

The macros forbid any operation in the cycle before and the cycle after their
BIST enable changes. So every change has one quiet cycle on each side, in
which the engine holds the BIST memory enable at 0 and forces the functional
memory enable to 0 through one gate in the wrapper. The feeder's edges are
below, with the test's first cycle c (always even) as edge c.

=========================== ============ ====================================
Edges                       BIST enable  Operation
=========================== ============ ====================================
up to c - 1                 0            functional
c                           0            none (functional enable forced 0)
c + 1                       1            none
c + 2 to c + 1,409          1            March C-, solid then checkerboard
c + 1,410                   1            none
c + 1,411                   0            none (functional enable forced 0)
c + 1,412 on                0            functional, starting with a write
=========================== ============ ====================================

The valid register file is written with 0 at every edge from c to c + 1,411,
since the test overwrites every word whose valid bit it holds. The first
functional write, at edge c + 1,412, stores the words sampled at edges
c + 1,410 and c + 1,411. The words already read for cycles from c on are made
not valid at the output. After the test each delay line delivers words that
are not valid until it has refilled, whatever deskew is applied then, and no
blanking count is needed.

The log engine opens port A in the same way at edges c and c + 1, runs March
C- from c + 2 to c + 5,633 and writes the address words from c + 5,634 to
c + 5,889. It keeps port A's BIST enable at 1 through both passes and the
inverse words, and closes the port with one quiet edge at 1 and one at 0. The
pass opens and closes port B with the same quiet edges in ``clk_reg``, and
forces port B's functional memory enable to 0 from its first quiet edge to
its last.

12.3 Control and hand-over
--------------------------

``trg_regs_mbist`` takes ``MBIST_CTRL`` from the register file. An accepted
start waits, like a command, for the timebase to reach T - 32, and a start
strobe then reaches the five engines at a fixed lead before edge c. While a
start waits or a test runs, the register file drops ``CMD`` writes. The log
counts the 32 quiet cycles that a start needs after an ``ARM`` or a trigger
(interface specification, section 11.1), since the trigger already reaches
it. The status collects the engines' fail bits and ends the test when the
log engine finishes, since the feeder engines end well before it.

The hand-over to the pass is a four-phase handshake. The log engine raises a
request, the ``clk_reg`` side sees it through a two-stage synchronizer and runs
the pass, and then raises its acknowledge with the pass's two fail bits held
stable. The log engine sees the acknowledge through a two-stage synchronizer,
takes the fail bits and lowers the request, and the ``clk_reg`` side lowers
the acknowledge. The pass side is cleared by its own reset and by the
``clk_acq`` reset view that already clears the register port's acknowledge,
so a reset of either domain drops port B's BIST enable at once. After a reset
the pass side takes no request until it has seen the request low, so a pass
never starts again by itself.

A reset of ``clk_reg`` alone is seen in ``clk_acq`` through the existing
reset synchronizer and two-stage synchronizer (section 6), whose output is 0
from the moment ``rst_reg_n`` falls until two ``clk_acq`` edges after it rises,
so a pulse of any length is seen. The log engine keeps a sticky abort from it
while a start waits or a test runs. It aborts at once while it waits for or
runs a pass, and at the first hand-over if the abort came earlier.

Each engine's registers are clock gated while it is idle, with the gate's test
enable on ``scan_mode``. Every new flip-flop is a scan flip-flop on a chain of
its own clock: the ``clk_acq`` engines on chains 0 to 2, the pass on chain 3.

12.4 Duration and size
----------------------

With the clocks at 150 MHz and 50 MHz the test takes about 7,800 ``clk_acq``
cycles (52 us) from c: 1,412 for the feeders, which run beside the log
engine, 6,148 for port A and two hand-overs of about 270 ``clk_reg`` cycles
each. The estimate is 2,300 cells: 450 for each feeder engine, mostly the
256-bit compare, 250 for the log engine, 150 for the pass and 100 in the
register block. At the top's placed factor of 1.35 this adds about 0.045 mm2,
and the core grows by about 0.07 mm2 to stay at 62%, which keeps the L under
7 mm2 and the bounding box within the top's limit.

12.5 Coverage
-------------

March C- with these backgrounds detects stuck-at, transition and address
decoder faults and coupling faults between words, through each macro's port
A, and the checkerboard covers coupling between adjacent bits of one word.
The address words find faults in the log macros' port B decoders and read
paths. The wires from the feeder and log registers to the macros' functional
input pins are covered by neither scan nor the test, because the macro selects
its BIST pins in test and is a black box to scan. Neither are the A_DLY and
B_DLY ties, the functional clock and enable gates of the wrappers, nor the
log macros' port B write path, which the design never uses.

13 Trigger holdoff
==================

Release 1.3 added a trigger holdoff to the top. After a trigger for an event
of cycle c, no event of cycles c + 1 to c + H triggers, where H is the value
of the shadow register ``HOLDOFF`` applied for cycle c. H = 0 gives the
behaviour of release 1.2. The rules, the outcome of each request during a
holdoff and the bench cases are defined in the interface specification
(section 8.6). The ports and the tile do not change.

Release 1.3 made the change as a functional ECO on release 1.2's routed top,
with the RTL, model and testbench changes as patches that make applied to a
copy of the tree. Release 1.4 folds those patches into the tree, and the top
is implemented again from RTL (section 14). The folded RTL is byte for byte
release 1.3's patched copy, and its synthesized netlist was proved equal to
that copy's RTL by the equivalence check (run r22).

13.1 Logic
----------

``HOLDOFF`` takes the path of ``MODE`` and the pattern registers. The
changes are listed below.

=========================== ====================================================
Unit                        Change
=========================== ====================================================
Register port               0x000D decoded as a ``clk_acq`` register
Register file               32-bit shadow for read-back, and the write forwarded
                            on the configuration bus
Merge configuration         32-bit shadow written through the held writes,
                            18 edges after the register file, with the hold
                            counter widened from 4 to 5 bits
Merge stages                apply mark carried from the order stage through
                            the scan, compare and event stages
Merge select                applied H loaded from the shadow on the edge at
                            which cycle c reaches the select registers
Beside the trigger register 32-bit down-counter and busy flag, and one AND of
                            the trigger term with busy inverted
=========================== ====================================================

The trigger of cycle c is formed between edges c + 18 and c + 19, as
section 4 gives. Held back 18 edges, a ``HOLDOFF`` write taken after edge c
reaches the merge's shadow only after the applied H of cycle c has been
loaded, so it is not included, as the interface specification (section 7.2)
requires. The merge's earlier banks, applied at c + 13 or c + 15, would give
the new H to triggers of cycles before c. A trigger loads the counter with
the applied H and sets busy when H is not 0, and busy then stays set for H
cycles. The AND stands in front of the existing trigger register, so the
trigger latency stays 20 and no output register moves.

Each new 32-bit register (the two shadows, the applied H and the counter)
has one clock gate per byte, so that no gate drives more than the tree's
cluster of eight flip-flops. The 134 new flip-flops are scan flip-flops on
the ``clk_acq`` chains.

13.2 Test
---------

The holdoff cases are folded into the existing runs of the top's bench, as
the interface specification lists them. The counter's upper bits, which a
real holdoff reaches only after up to 4.3e9 cycles, are tested from forced
counter states by ``tb/trg_holdoff_counter_tb.sv`` in ``make counter_test``,
which ``make test`` and ``make signoff`` run. It is not a bench of the
sign-off command, because the command's mutant build flattens the design
and leaves its registers without names, so a bench that reaches a register
does not build there (run r19).

14 RTL freeze
=============

For release 1.4 the RTL is release 1.3's patched copy, with the holdoff
patches folded into ``rtl/`` and proved equivalent to that copy before any
other change (section 13). A later change of RTL needs a reason from a
report. The RTL was frozen for release 1.2 from commit ``b57e968``, which
completes the memory test of section 12. Release 1.1 left the 18 SRAMs
untestable, and a chip cannot add test logic inside a hardened partition,
which is the written reason for changing the RTL frozen before it. The
earlier freezes are below.

The RTL was first frozen at commit ``b9812e2`` with N = 8, and again at commit
``f0cf34d``, which sets the default of N to 6 so that both outlines meet their
utilization targets under the 7 mm2 limit (run r08). It is frozen from the
commit that corrects the register port for review rows 5 and 9 (run r11):
the ``clk_reg`` acknowledge synchronizer is cleared as soon as ``clk_acq``
enters reset, and a ``LOG_CLEAR`` write leaves the count copy at 0. That
commit is named in the run records and the README.
Release 1.3's holdoff was made as an ECO on the frozen files, with a patch
that the flow applied to a copy and a sign-off configuration of its own. The outlines at the freeze of
release 1.1, measured on the routed layouts (runs r08 and r09), are below.
Section 7.2 gives the top's outline for release 1.2.

==================================== ============================
Figure                               Value
==================================== ============================
Die bounding box                     3,900.00 x 1,878.66 um
Die area (``die_area_um2``)          7,326,774 um2
Notch at the southeast corner        1,910.00 x 260.00 um
L-shaped outline                     6.830 mm2
Tile die                             920.00 x 661.50 um
Tile die area (``die_area_um2``)     608,580 um2
==================================== ============================

15 Power and area recovery (release 1.4)
========================================

Release 1.4 keeps release 1.3's function and recovers area and power that
budgets and margins set before the layout existed had spent. The folded
design was first built with release 1.3's settings, and every cell of both
layouts was sorted by purpose and every hold cell by class
(``scripts/breakdown.py``, run r22). Each change of the release names its
class and is measured against that breakdown (run r23).

15.1 Breakdown
--------------

The baseline's largest classes are listed below, in cells, um2 and mW at
the typical corner on the workload.

======================================== ============================
Class                                    Baseline (run r22)
======================================== ============================
Tile hold cells (inputs only)            1,097 / 16,103 / 0.58
Tile clock network                       776 / 10,961 / 7.39
Top repair buffers (limits, placement)   9,416 / 75,501 / 8.37
Top hold cells                           4,215 / 48,239 / 2.90
Top tie cells (one per macro pin)        2,465 / 17,890 / 0
Top clock network                        2,339 / 46,601 / 21.07
Power, top and four tiles                330.67 mW
======================================== ============================

15.2 Parasitics fitted to sign-off
----------------------------------

Sign-off extracts the routed DEF once, at the nominal corner, with IHP's
pattern rules and the cut resistances of the technology LEF (20 ohm for each
cut of ``Via1`` to ``Via4``). It reads the slow and fast corners from that one
extraction by scaling every capacitance by 1.12 and 0.88 in the SPEF header.
Resistance is the same at every corner. The flow takes its wire and via
values from ``flow/common/parasitics.tcl``, which ``make fit_parasitics``
writes from the routed tile and top and a sign-off run of each. Estimates
price every scene with its corner's values, and the routed extraction is
read back at every scene with its corner's capacitance scale, as sign-off
reads its own. The platform's values priced every corner alike, and the
database held 2 ohm for each cut, a tenth of the LEF's value, so the flow's
extraction gave 20% to 29% of sign-off's net resistance.

Table 1 lists the fitted values. The global-route estimate prices each layer,
signal and clock nets alike, with one wire resistance for all layers. The
placement estimate prices signal and clock wires apart.

.. table:: Table 1. Fitted values by corner

   ============================== ============ ============ ============
   Value                          Slow         Typical      Fast
   ============================== ============ ============ ============
   Metal2, global route           0.1524 fF/um 0.1361 fF/um 0.1197 fF/um
   Metal3, global route           0.1820 fF/um 0.1625 fF/um 0.1430 fF/um
   Metal4, global route           0.1732 fF/um 0.1546 fF/um 0.1361 fF/um
   Metal5, global route           0.1619 fF/um 0.1446 fF/um 0.1272 fF/um
   Wire resistance, global route  0.370 ohm/um 0.370 ohm/um 0.370 ohm/um
   Signal wire, placement         0.1812 fF/um 0.1618 fF/um 0.1423 fF/um
   Clock wire, placement          0.1476 fF/um 0.1318 fF/um 0.1160 fF/um
   Signal wire resistance         1.002 ohm/um 1.002 ohm/um 1.002 ohm/um
   Clock wire resistance          1.474 ohm/um 1.474 ohm/um 1.474 ohm/um
   Extraction capacitance scale   1.1190       0.9991       0.8792
   ============================== ============ ============ ============

The global-route estimate counts 7 to 17 um more wire on a net than the
router lays, and puts about 1.8 times the routed length on Metal2, so its
Metal2 value lies well below sign-off's own figure per routed micron (0.136
against 0.166 fF/um at the typical corner) and it reads short nets high. The
flow's extraction matches sign-off's on large nets, and its scales are
0.9991 times sign-off's 1.12, 1.00 and 0.88. It adds about 0.08 fF a pin,
which leaves the smallest nets up to 24% high.

15.3 Residual of the fit
------------------------

The residual is sign-off's slack less the flow's on the 100 endpoints that
sign-off finds worst, with the flow timing the same routed database in its
own scenes. Its mean, the bound that 95% of the endpoints meet and the worst
value are given in ns, for the routed extraction before and after the fit in
Table 2. A negative value is time that the flow does not see.

.. table:: Table 2. Residual of the routed extraction (ns)

   ======= ============ ========================= =========================
   Level   Check        Before                    After
   ======= ============ ========================= =========================
   Tile    Setup, slow  -0.017 / -0.052 / -0.063  +0.012 / +0.005 / +0.002
   Tile    Hold, fast   -0.011 / -0.033 / -0.036  +0.000 / -0.004 / -0.006
   Tile    Hold, slow   +0.047 / -0.009 / -0.024  +0.049 / -0.003 / -0.004
   Top     Setup, slow  -0.112 / -0.319 / -0.442  +0.060 / +0.013 / -0.066
   Top     Hold, fast   -0.078 / -0.144 / -0.149  -0.001 / -0.003 / -0.009
   Top     Hold, slow   -0.003 / -0.050 / -0.084  -0.001 / -0.006 / -0.012
   ======= ============ ========================= =========================

With sign-off's own parasitics read into the flow's timer, the residual in
functional mode is under 2 ps at the top and within +5 ps at the tile. In
shift mode the flow reads hold at the tile's fast corner 24 ps better than
sign-off on every endpoint, and one setup endpoint of the top 64 ps better.
That part is the timer's, and the margins below count it.

Setup and hold are repaired on the global-route estimate in the route stage,
and the top repairs hold once more on the extraction. Table 3 gives the
residual of that estimate after the fit, and of the load on the 100 most
loaded drivers and the slew at the 100 slowest pins at the slow corner, as
sign-off's figure over the flow's, less one.

.. table:: Table 3. Residual of the global-route estimate after the fit

   ======= =================== ========================= =========================
   Level   Check               Global route              Extraction
   ======= =================== ========================= =========================
   Tile    Setup, slow (ns)    +0.085 / +0.017 / -0.010  Table 2
   Tile    Hold, fast (ns)     -0.019 / -0.053 / -0.065  Table 2
   Tile    Hold, slow (ns)     +0.009 / -0.016 / -0.042  Table 2
   Top     Setup, slow (ns)    +0.342 / -0.071 / -0.416  Table 2
   Top     Hold, fast (ns)     -0.004 / -0.046 / -0.110  Table 2
   Top     Hold, slow (ns)     +0.016 / -0.024 / -0.030  Table 2
   Tile    Load, slow (%)      +15.4 / +33.7 / +40.1     +0.8 / +2.2 / +3.2
   Top     Load, slow (%)      +18.2 / +44.2 / +52.9     +0.3 / +2.1 / +6.6
   Tile    Slew, slow (%)      +15.7 / +35.2 / +39.0     +1.3 / +4.1 / +4.1
   Top     Slew, slow (%)      +31.4 / +60.2 / +111.7    +3.2 / +4.8 / +90.1
   ======= =================== ========================= =========================

For the load and slew the middle figure is the 95th percentile and the last
the largest. The slews leave out the pins of nets that case analysis holds
constant in both modes, chiefly the scan enable trees (3,781 pins in the
tile, 10,510 in the top). The flow's timer gives them no transition, while
sign-off reads up to 2.25 ns against the limit of 2.507 ns in the top, so no
margin covers them. The largest slew at the extraction (+90%) is the
timer's alone.

15.4 Repair margins
-------------------

A margin must cover the time or load that sign-off finds beyond the flow's
view where the flow last repairs it. It is the larger of the worst residual
of the extraction and the 95% bound of the global-route estimate, rounded up
to 10 ps or 1%, and for the load and slew limits m = x / (1 + x), where x is
sign-off's excess. Functional mode binds setup: shift-mode setup slack is
4.36 ns or more at sign-off. The margins in use are listed in Table 4.

.. table:: Table 4. Repair margins

   ============================ ======================================= ========= =========
   Margin                       Derivation                              Tile      Top
   ============================ ======================================= ========= =========
   Setup, slow corner           tile: rules' estimate 0.014; top:       0.02 ns   0.08 ns
                                max(0.066, 0.071)
   Hold, fast and slow corners  tile: rules' estimate 0.060; top:       0.06 ns   0.05 ns
                                max(0.009, 0.046)
   Hold, top extraction (eco)   worst 0.009                             (none)    0.01 ns
   Capacitance, route stage     release 1.3's value, see below          (none)    15%
   Slew, route stage            release 1.3's value, see below          (none)    15%
   Capacitance, eco stage       extraction 0.066 / 1.066                (none)    7%
   Slew, eco stage              extraction 0.048 / 1.048                (none)    5%
   ============================ ======================================= ========= =========

The setup margin of the top falls from 0.30 ns to 0.08 ns, because the fitted
flow reads the slow corner's capacitance as sign-off does. The load and slew
margins that the global-route estimate asks are larger than the 15% in use,
because that estimate under-reads the largest nets by 18% on average. The
flow therefore keeps 15% at the route stage and repairs both limits once
more in the eco stage on the routed extraction, with 7% for the load and 5%
for the slew, which cover that extraction's residual (the 95th percentile
for the slew, whose largest value is the timer's).

The tile's route stage keeps the extraction rules' own global-route
estimate. With the fitted layer values, which read the tile's clock nets
43% high because they are fitted on signal nets, the route stage found 79
setup misses down to -0.355 ns where the rules found 11 down to -0.215 ns,
and its repair resized 2,574 cells and left four gcell edges over capacity
(run r23). The rules' estimate misses sign-off by 0.014 ns of setup at the
slow corner and 0.060 ns of hold at the fast corner on 95% of the worst 100
endpoints, so the tile repairs with 0.02 ns and 0.06 ns in hand. Its
extraction, views and every later timing use the fitted values.

15.5 Changes and results
------------------------

The changes are listed below with the class that each recovers. Figures
are those of run r23.

==================================== ============================== =================================
Change                               Class                          Before and after
==================================== ============================== =================================
Tile budgets from the clock plan     tile input padding             1,097 to 457 hold cells
(section 8.3)
Tile tree with no skew on purpose    tile clock network             7.39 to 6.51 mW
Placer's repair left to the repair   tile repair buffers            27,817 to 21,308 um2
after placement (tile)
Neighbouring macro pins share ties   top tie cells                  2,465 to 328 cells
Margins from the fit (section 15.4)  top setup and hold repair      0.30 to 0.08 ns setup margin
SRAM taps set again on routed        top SRAM data input padding    not recovered: 726 to 1,454
parasitics                                                          cells, taps at 1.0 of 1.40 ns
Scan enable limits repaired with     sign-off slew check            17 pins over the limit to none
their case lifted
==================================== ============================== =================================

The tile meets its targets: 399,230 um2 (2% under is 404,204 um2), 457 hold
cells (548 allowed) and 36.58 mW. The top does not. Its hold cells grew to
5,194, because the flow now reads the fast corner as sign-off does, and
because the SRAM taps reach only 1.0 ns of the 1.40 ns advance once routed,
where the tap's own delay across its macros leaves no tree buffer early
enough. The top's cells take 875,300 um2 against 837,960 um2, and the block
takes 328.2 mW against 323 mW, where the top's registers (47 mW) and clock
network (21 mW) hold most of what is left. The feeders' word registers load
every second cycle and have no clock gate, and gating them would change the
RTL. These three misses stand in ``signoff/pending`` with their attempts.

15.6 Outlines
-------------

The tile's floorplan sets its rows from the synthesized cells, flops counted
as their scan twins, grown 1.083 times for what placement adds, at 67.5%.
That gives 169 rows, a 920.00 x 646.38 um die (594,670 um2) and 67.4% after
placement. The top's outline follows from its own cells and the smaller
tile: 3,900.00 x 1,882.44 um (7,341,516 um2), an L of 6.845 mm2, 61.6% after
placement, with the 1,910 x 260 um notch and 19.84 um channels.
