.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

================================
Bronzewing-TRG integration notes
================================

1 Block
=======

Bronzewing-TRG (``trg_top``) is the four-channel runt and pattern-width
trigger engine of the acquisition ASIC. It is delivered as a hardened partition
in IHP SG13G2 that contains four copies of the hardened channel tile
``trg_tile`` and 18 SRAM macros. It runs on ``clk_acq`` at 150 MHz, with a
register port on ``clk_reg`` at 50 MHz. Its ports, registers and behaviour are
defined in the interface specification. These notes give what the chip must
provide around it and how software drives it.

2 Deliverables
==============

2.1 Views
---------

The block is handed over as the views listed below, under ``build/handoff/``.
``<corner>`` stands for ``slow``, ``typ`` or ``fast``.

======================================== ============== ==========================================
Path under ``build/handoff/``            Corner, mode   Content
======================================== ============== ==========================================
``trg_tile/trg_tile.lef``                all            outline, pins, Metal1 to Metal4 blockage,
                                                        Metal5 supply straps
``trg_tile/trg_tile.gds``                all            layout of one tile
``trg_tile/trg_tile.v``                  all            routed gate-level Verilog
``trg_tile/trg_tile_<corner>.lib``       each corner    timing model of the tile
``trg_tile/trg_tile_<corner>.spef``      each corner    parasitics of one tile
``trg_top/trg_top.gds``                  all            layout of the whole block, tiles and
                                                        SRAMs merged
``trg_top/trg_top.v``                    all            routed gate-level Verilog, tiles and
                                                        SRAMs as instances
``trg_top/trg_top_<corner>.spef``        each corner    parasitics of the top
``trg_top/trg_top.func.<corner>.sdc``    func, each     constraints of the functional mode
                                         corner
``trg_top/trg_top.shift.<corner>.sdc``   shift, each    constraints of scan shift
                                         corner
``manifest.txt``                         all            size, SHA-256 and source of each file
======================================== ============== ==========================================

The corners are listed below. They are the corners of the sign-off runs.

======== ========================== ====================
Corner   Cells                      Parasitics
======== ========================== ====================
slow     1.08 V, 125 C              maximum RC
typ      1.20 V, 25 C               nominal RC
fast     1.32 V, -40 C              minimum RC
======== ========================== ====================

The SRAM models are the PDK's. Their fast corner is characterized at -55 C,
not -40 C.

No abstract or timing model of ``trg_top`` is part of the hand-off. The chip
times the block flat from its netlist, parasitics and constraints, either
with the tile's Liberty views for ``u_tile0`` to ``u_tile3`` or with the
tile's netlist and its parasitics read below each of those instances. The
run records (``runs/``) and the sign-off reports
(``build/signoff/<level>/report.json``) go with the views.

2.2 Building the views
----------------------

The views are rebuilt with ``make handoff`` after ``make signoff``. The target
refuses a level whose sign-off run did not pass, or whose layout has changed
since that run. It copies the layouts, netlists and tile views that the runs
judged, and the parasitics that the runs extracted at each corner. The tile's
Liberty views are those with which the top was signed off. Each was written
in a session with its corner alone, since a session with several corners
gives every view the slow corner's clock-to-output, and the target checks
that clock-to-output falls from the slow to the fast view.

A view's clock-to-output arcs are not derated, and it holds two of them a
pin, for the shortest and the longest path. Its setup and hold arcs carry
the tile's 5% derates. The chip must derate the tiles' cell delays as it
derates its own (0.95 early, 1.05 late) and must not derate their library
checks, so that both ends of a path between tiles are derated once. With
these settings the views agree with flat timing of the top within 10 ps at
every corner (run r13), when gate inputs are timed one at a time, as the
sign-off timer does.

The committed constraints place the port budgets with a procedure file of the
sign-off installation, which the chip does not have. The hand-off SDC is
written for each mode and corner from the committed constraints on the routed
netlist with the sign-off parasitics of that corner, and sources no other
file. It holds the clocks, uncertainty, derates, case analysis, port drivers
and loads, the exceptions with their reasons, and every port delay as a plain
number. Each delay is a budget of sections 5 to 7 moved by the mean clock
arrival at the block's registers, measured after the clock tree with the
constraints' 5% derates: ``-max`` delays include the late arrival and
``-min`` delays the early one, as sign-off counts them. The delays therefore
count from the clock ports, and each file states the arrivals that it
includes.

``make check_handoff`` reads each SDC into a timing session of its own with
the hand-off netlist, the tile's Liberty view, the top's parasitics of the
corner and the cell and SRAM Liberty files that sign-off reads. It fails
when any object of the SDC matches nothing, when a loaded net has no
parasitics, or when the setup or hold slack differs from the sign-off run's
by more than 2% of the 6.666 ns period, the tolerance of the run record. The
tile's netlist is read with its own parasitics in the same way. The report
is ``build/handoff/check/readback.rpt``.

2.3 Release 1.4
---------------

Release 1.4 has release 1.3's function, registers and ports: its RTL is
release 1.3's patched copy, folded into the tree, and both levels are laid
out again from it with a smaller outline, less padding and a tile tree
without skew on purpose. What changes for the chip is listed below (runs
r23 and r24).

============================ ==================================================
Item                         Release 1.4 against release 1.3
============================ ==================================================
Tile outline                 920.00 x 646.38 um (608,580 um2 before, now
                             594,670 um2), 169 rows
Top outline                  3,900.00 x 1,882.44 um bounding box (7,415,226
                             um2 before, now 7,341,516 um2), an L of 6.845
                             mm2; the notch stays 1,910 x 260 um
Pin positions                same edges, layers and order; the pins on the
                             top's north edge follow its lower height, and
                             the tile's west and east pins keep identical
                             offsets on its lower edges
Tile views                   new LEF, GDS, netlist and Liberty at every
                             corner; the tile's input budgets are -0.4 ns
                             for hold (section 8.3 of the block
                             specification)
Power, typical corner        328.2 mW on the workload (329.94 mW), an
                             estimate
Function                     unchanged: release 1.3's RTL, the same bench
                             and cases, and one more case (a memory test
                             started within a holdoff)
============================ ==================================================

Release 1.3 made the holdoff as an ECO on release 1.2's routed top. Its
layouts rebuild from its measured commit, where its hand-off views were
written from the ECO layout.

3 Outline, pins and layers
==========================

3.1 Outline
-----------

The block is an L, 3,900 um wide, with a notch of 1,910 x 260 um at the
southeast corner that the deserializer occupies. Its corners, in um from the
southwest corner, are (0, 0), (1,990, 0), (1,990, 260), (3,900, 260),
(3,900, H) and (0, H). The height H follows from the cell area at 62%
utilization and is taken from the hand-off GDS. The L-shaped outline stays
under 7 mm2. The tile's outline is that of its hand-off LEF.

3.2 Pin edges
-------------

The ports are placed on the edges listed below. All signal pins lie on the
outline.

============================== ======================================== ==============
Ports                          Edge                                     Layers
============================== ======================================== ==============
``smp_ch0_*``, ``smp_ch1_*``   notch west edge (x = 1,990, y 0 to 260)  Metal3, Metal5
``smp_ch2_*``, ``smp_ch3_*``   notch north edge (y = 260), within x     Metal2, Metal4
                               2,785 to 2,920 and 3,725 to 3,860
clk_acq, rst_acq_n             notch north edge at the inner corner     Metal4
``trig_*``                     north edge                               Metal2, Metal4
``reg_*``, clk_reg, rst_reg_n  west edge                                Metal3, Metal5
``scan_*``                     west edge                                Metal3, Metal5
============================== ======================================== ==============

The pin positions are taken from the hand-off GDS. The chip keeps the
notch free for the deserializer and connects every port at its position on
the outline.

3.3 Layers
----------

The use of each layer over the block is listed below.

================= ======================================== ===========================
Layer             Use in the block                         Chip
================= ======================================== ===========================
Metal1            cell rails, signals                      blocked
Metal2 to Metal4  signals, SRAM pins, tile straps          blocked
Metal5            signals, supply over the SRAMs and tiles blocked
TopMetal1         vertical VDD and VSS stripes             connects to them from above
TopMetal2         not used                                 free for the chip
================= ======================================== ===========================

The supply nets are VDD and VSS. The chip connects its grid to the block's
TopMetal1 stripes with TopMetal2 and vias, and routes its signals over the
block on TopMetal2 only.

4 Clocks and resets
===================

The block needs the clocks and resets listed below.

============ ================================================================
Port         Requirement
============ ================================================================
clk_acq      150 MHz (6.666 ns), 50% duty cycle, jitter within the 0.2 ns
             setup uncertainty of the constraints
clk_reg      50 MHz (20 ns), asynchronous to clk_acq, 50% duty cycle
both clocks  25 MHz in scan shift
rst_acq_n    active low, asynchronous, any length that meets the flip-flops'
             minimum reset pulse width, released at any time
rst_reg_n    as rst_acq_n, independent of it
============ ================================================================

Each reset is released inside the block through a reset synchronizer in its
own domain. The ``clk_acq`` domain starts counting at edge 0, the third rising
edge of ``clk_acq`` at which ``rst_acq_n`` is high. Either reset may be applied
alone, while the other domain keeps running, and the effects are those of the
interface specification (section 7.4). In scan shift both resets must be held
high, because the reset synchronizers pass them straight through while
``scan_mode`` is 1.

The port budgets below are counted from the mean clock arrival at the block's
registers, which lies some nanoseconds after the clock port. The clock tree
puts the tile port registers at most 5.1 ns after ``clk_acq``. The measured mean
arrival of each clock at each corner is written in the hand-off SDC, whose
port delays include it (section 2.2). The chip must clock the deserializer,
the acquisition controller and the register host in step with it, and keep
the budgets of sections 5 to 7.

5 Sample port
=============

The deserializer drives ``smp_chK_data`` and ``smp_chK_valid`` on ``clk_acq``.
Its budget is below.

=================================== =========== ====================================
Item                                Value       Meaning
=================================== =========== ====================================
Maximum input delay                 2.7 ns      data and valid settled at the pins
                                                2.7 ns after the mean arrival
Minimum input delay                 0 ns        data held until the mean arrival
Left inside the block               3.766 ns    pins to the input registers, with
                                                0.2 ns of uncertainty
=================================== =========== ====================================

The block samples each channel at each edge and has no back pressure. A word
sampled at edge n enters the tiles as cycle c = n + 7 + D_K, where D_K is the
channel's applied deskew (0 to 127). Trigger timestamps are given in this
cycle count. An event of channel K at timestamp (c, l, f) therefore lies
16 (c - 7 - D_K) + l + f/32 sample periods after the first sample of the word
taken at edge 0. A pattern event has one timestamp for all channels, taken
after deskew.

6 Trigger port
==============

The trigger outputs are driven from registers at the north edge. Their budget
is below.

=================================== =========== ====================================
Item                                Value       Meaning
=================================== =========== ====================================
Maximum output delay                3.3 ns      set-up needed at the controller
                                                before the next edge
Minimum output delay                0 ns        hold needed at the controller
Left inside the block               3.166 ns    register to pins
=================================== =========== ====================================

The trigger for an event of cycle c is driven from edge c + 19, which is 20
registers after the word entered the tiles. For a word sampled at the port at
edge n, it is driven from edge n + 26 + D_K. When ``trig_valid`` is 0, every
other ``trig_`` output is 0.

7 Register port
===============

7.1 Handshake
-------------

The host is synchronous to ``clk_reg``. It drives ``reg_addr``, ``reg_we`` and
``reg_wdata`` and raises ``reg_req``, and keeps them stable until it sees
``reg_ack``. It then lowers ``reg_req``, waits for ``reg_ack`` to fall, and may
raise ``reg_req`` again from the cycle after. ``reg_rdata`` is valid while
``reg_ack`` is 1. Both directions have 10 ns of the 20 ns period outside the
block, counted from the mean arrival of ``clk_reg``.

``ID``, the log (0x1000 to 0x11FF) and unused addresses are served in
``clk_reg``. All other registers live in ``clk_acq``, and each edge of its
handshake crosses the domains through a two-stage synchronizer, which takes two
to three cycles of the receiving clock. While ``clk_acq`` is in reset, an access
to one of those registers is held and acknowledged after the domain leaves
reset.

7.2 Configuring and applying
----------------------------

Settings are written to shadow registers and take effect together on a chosen
cycle. The sequence is as follows.

1. Write the shadow registers that change: the channel blocks at
   0x0010 + 0x10 K, ``MODE``, ``PATTERN_TABLE``, ``PATTERN_MIN`` and
   ``PATTERN_MAX``. They read back at once.
2. Read ``TIMEBASE_LO`` (value t).
3. Write ``CMD`` with bit 16 (``APPLY``) set and the target
   T = (t + M) mod 65,536 in bits [15:0].
4. Read ``STATUS`` until bit 1 (``pending``) is 0.

The command takes effect on the first cycle whose low 16 bits equal T and that
lies at least 32 cycles after the ``CMD`` write reaches ``clk_acq``. The
interface specification asks for M of at least 256. Because the 32 cycles count
from the write and not from the read, M must also cover the host's own time
between steps 2 and 3, at 3 ``clk_acq`` cycles per ``clk_reg`` cycle. An M of
1,024 (6.8 us) suits a software host. A target that is missed is not an error
and waits for the next match, 65,536 cycles (437 us) later. If ``TIMEBASE_LO``
has passed T by more than 64 cycles while ``pending`` is still 1, the host
writes ``CMD`` again with a new target.

Every ``APPLY`` restarts all four channels and drops measurements in progress,
even when it changes nothing. Shadow writes made after the ``CMD`` write and
before its cycle may or may not be included, so the shadows are written first.

7.3 Arming and stopping
-----------------------

``ARM`` (bit 17) and ``STOP`` (bit 18) are written to ``CMD`` in the same way
as ``APPLY``. ``APPLY`` and ``ARM`` can be set in one write, and then take
effect on the same cycle. A ``CMD`` write replaces a command that is still
pending. Two commands in a row must therefore share one write, or the second
must wait for ``pending`` = 0. In single mode (``MODE.continuous`` = 0) the
first trigger disarms the engine, and ``STATUS.armed`` falls. A new ``ARM`` is
needed for the next trigger.

An ``APPLY`` that raises a channel's deskew blanks that channel for up to 127
cycles, during which its state is held from before the change and still enters
the pattern. When the pattern is enabled, such an ``APPLY`` is written together
with ``STOP``, and the engine is armed again with a target at least 128 cycles
after it.

7.4 Reading and clearing the log
--------------------------------

The log holds up to 256 records, from index 0 after reset or a clear. The
sequence to read it is as follows.

1. Read ``LOG_COUNT`` (value n). This also updates the register port's copy of
   the count.
2. For each i below n, read the low word at 0x1000 + 2i and the high word at
   0x1001 + 2i.

A read at or above the copy of the count returns 0. The fields of a record are
listed below.

========== ======= ================================
Word       Bits    Field
========== ======= ================================
low        [31:0]  cycle [31:0]
high       [15:0]  cycle [47:32]
high       [19:16] lane
high       [24:20] fraction, 1/32 sample
high       [26:25] kind (0 runt, 1 width, 2 pattern)
high       [28:27] channel (0 for a pattern)
high       [29]    overrun
high       [31:30] 0
========== ======= ================================

A write of any value to ``LOG_CLEAR`` empties the log as soon as it reaches
``clk_acq``. It is not scheduled on a target cycle. Which triggers near the
clear are kept is free, but the log always holds a contiguous run of the trigger
sequence. ``STATUS.log_full`` shows that the log holds 256 records, so later
triggers are not logged. The 48-bit cycle count is read as ``TIMEBASE_LO``
followed by ``TIMEBASE_HI``, which holds the upper bits latched by that read.

7.5 After a reset of one domain
-------------------------------

After a reset of ``clk_acq`` alone, all settings, the log and the pending
command are gone, and the host starts again from section 7.2. After a reset of
``clk_reg`` alone, the ``clk_acq`` domain has kept its settings, triggers and
log. A write that was in progress took effect once or not at all, so the host
reads the register back, or simply repeats the write, since shadow writes and
``LOG_CLEAR`` can be repeated safely. A cut ``CMD`` write is written again with
a new target, and replaces the first if that is still pending.

7.6 Trigger holdoff (release 1.3)
---------------------------------

``HOLDOFF`` (0x000D) is a shadow register like ``MODE`` and is applied in the
same way (section 7.2). After a trigger, the events of the next H cycles are
neither issued nor logged, with H the value applied for the trigger's cycle.
H = 0, the value after a reset of ``clk_acq``, gives release 1.2's behaviour.
A holdoff keeps its length when a later ``APPLY`` changes H, and ``ARM``,
``STOP``, ``LOG_CLEAR`` and a memory test do not end it, so in single mode an
``ARM`` within a holdoff takes effect at once but the next trigger comes after
the holdoff. H counts ``clk_acq`` cycles, so the longest holdoff,
H = 2^32 - 1, lasts about 28.6 s, and a host that wants a holdoff in time
sets H = t x 150 MHz. A reset of ``clk_reg`` alone leaves the holdoff and H
as they are. The outcome of every request during a holdoff is given in the
interface specification (section 8.6).

A burst of events in continuous mode then fills the log at one record every
H + 1 cycles at most, so the acquisition controller sees triggers no closer
than that.

8 Test
======

The block has full scan with four chains, entered and left on the west edge.
Chains 0 and 1 pass through the four tiles, chain 2 holds the top's
``clk_acq`` flip-flops and chain 3 its ``clk_reg`` flip-flops. ``scan_mode``
opens the clock gates and bypasses the reset synchronizers, and ``scan_en``
selects shift. Shift runs at 25 MHz on both clocks with both resets high.
Because each chain belongs to one clock domain and the domains are
asynchronous, capture pulses one clock at a time.

The SRAMs are not on the chains. They are tested by the block's memory
built-in self-test (section 8.1).

8.1 Memory test
---------------

The block tests its 18 SRAMs in functional mode, on the functional clocks,
from the register port. The test runs March C- on every macro through its
BIST pins, on a solid and a checkerboard background, and then reads address
words through port B of the two log macros. The register sequence is below.

1. Stop the engine (``CMD`` with ``STOP``) if it is armed, and read
   ``STATUS`` until ``armed`` and ``pending`` are both 0.
2. Read ``TIMEBASE_LO`` (value t).
3. Write ``MBIST_CTRL`` with bit 16 (``START``) set and the target
   T = (t + M) mod 65,536 in bits [15:0], with M as for ``CMD``
   (section 7.2).
4. Read ``MBIST_STATUS`` until bit 0 (``running``) is 0.
5. ``MBIST_STATUS`` = 0x00000002 means every macro passed. Any of bits 4 to
   21 set names a failing macro, as listed in the interface specification
   (section 11.1). Bit 2 (``aborted``) means that ``clk_reg`` was reset during
   the test, which must then be run again.

A start is ignored while the engine is armed, a command is pending, or in
the 32 cycles after an ``ARM`` or a trigger, and ``MBIST_STATUS`` then keeps
its old value. The test takes about 7,800 ``clk_acq`` cycles (52 us) from
the target cycle at 150 MHz and 50 MHz, of which the feeders take 1,412.
While it runs, ``CMD`` writes are ignored, so no trigger can be issued, and
the log reads as empty. The test overwrites every SRAM word. Afterwards the
log is empty, and each channel delivers no samples until its delay line has
refilled (1,410 + 7 + D_K cycles from the target cycle), after which every
channel restarts. Settings written to the shadow registers during the test
are kept and applied by the next ``APPLY``.

How the test's power is measured is given in section 9.

9 Power
=======

The static IR drop limit of the block is 3% per rail, divided as 1.5% in the
tiles and 1.5% at the top, and counted from the block's TopMetal1 stripes. The
drop in the chip's grid, from its supply to those stripes, is not part of the
3% and is the chip's share, to be budgeted within the chip's total. The
measured drops are in the run records.

The power is estimated by the sign-off command's power check at the typical
corner, on the activity of the bench. The figures on the release 1.2 layout
are given in the table below. The memory test's figures for the top come
from the test's own activity, with ``signoff/trg_top_test_power.toml``,
which takes its window from the first test of ``test=mbist`` (31 to 80 us).
A run of the top alone counts the tiles at 0, and no tile run on a test's
activity exists, so the tiles' share during a test is estimated as below.

While a test runs, every feeder's output valid is 0 and its data 0, so the
tiles see only empty cycles. Their clock trees and every flip-flop with a
free clock still switch, while the logic and the flip-flops' data hardly
move. The estimate is taken from the power check's table of every cell of
the tile on the functional workload, on release 1.2's tile layout
(``build/signoff/trg_tile.layout3/power/instances.tsv``, whose total is the
37.45 mW of run r18). Of that total it keeps the following:

- the clock tree, 7.39 mW of buffers and gates,
- the 3,038 flip-flops whose clock is not gated, at 6.46 uW each, the median
  of the 869 among them whose output never changes on the workload, which
  makes 19.63 mW.

The logic and the data switching of the flip-flops, 10.4 mW on the
workload, are taken as nil. The cycle counts still advance during a test,
and their small share is left out. Each tile then takes about 27.0 mW, so
the block takes about 145.9 + 4 x 27.0 = 254 mW during a test, the top's
145.9 mW (run r18) and the tiles' estimate together.

======================== ================= ================= ===================
Part (mW)                Functional, test  During a memory   Source
                         idle              test
======================== ================= ================= ===================
Top's cells              81.8              61.1              r18
SRAMs (18)               98.1              84.8              r18
Tiles (4)                149.8             about 108         r18, and estimated
                                                             during a test
Total                    329.7             about 254         r18, and estimated
                                                             during a test
======================== ================= ================= ===================

All figures are estimates, since the SRAMs are counted from their Liberty
views, the tiles from their own sign-off runs, and the tiles during a test
from their workload run as above.

10 Left to the chip
===================

The block leaves the items below to the chip.

=================== ========================================== ===========================================
Item                In the block                               Left to the chip
=================== ========================================== ===========================================
SRAM test coverage  March C- and address words through the     a test of the wires to the SRAMs'
                    BIST pins (section 8.1); the wires from    functional inputs, if the chip's fault
                    the registers to the SRAMs' functional     coverage needs it, for example by a
                    inputs, A_DLY and B_DLY are covered by     functional pattern at the register port
                    neither scan nor the memory test
Metal fill          none in either GDS, and density is not     fill over the block and the density check
                    checked at this level
DRC                 the top's run leaves out the kit's extra   the extra rules over the block, if the
                    rules, as the sign-off command does at a   chip's release runs them
                    release over 10,000 cells
TopMetal2           not used                                   the chip's grid and signals over the block
Static IR drop      1.5% per rail in the tile and 1.5% at the  its own drop down to the block's TopMetal1
                    top, from the TopMetal1 stripes            stripes, within the chip's total
Pin map and notch   section 3, positions from the hand-off     every port at its position, the notch
                    GDS                                        free for the deserializer
Clocks and budgets  sections 4 to 7, delays in the hand-off    clocks in step with the mean arrival, and
                    SDC                                        the port budgets
=================== ========================================== ===========================================

The memory test reaches every SRAM cell, decoder and read path through the
BIST pins, which the macros select in test. The wires from the feeder and
log registers to the macros' functional input pins are therefore covered by
neither scan, to which the macros are black boxes, nor the memory test.
