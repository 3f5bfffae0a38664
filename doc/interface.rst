.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the boundary
.. ===========================================================================

======================================
Bronzewing-TRG interface specification
======================================

1 Overview
==========

Bronzewing-TRG takes four channels of 16 signed 8-bit samples per cycle of
``clk_acq`` (150 MHz), delays each channel by its own deskew, finds where the
signal crosses two thresholds at 1/32-sample resolution, qualifies runts, pulse
widths and a four-channel pattern against programmable limits, and issues one
timestamped trigger per cycle at most. Every trigger is also written to a
256-record event log, which is read over a register port on ``clk_reg``
(50 MHz, asynchronous to ``clk_acq``).

This document defines everything that can be seen at the ports of ``trg_top``
and ``trg_tile``. The reference model (``model/``) implements sections 4 to 8
bit for bit. Where requests can meet on one resource, the outcome is stated.

2 Ports of trg_top
==================

The ports of the top partition are listed below. Every output is driven from a
register. All ``smp_``, ``trig_`` and ``scan_`` ports belong to ``clk_acq``,
all ``reg_`` ports to ``clk_reg``.

===================== ===== ========= =================================================
Port                  Width Direction Function
===================== ===== ========= =================================================
clk_acq               1     in        acquisition clock, 150 MHz
rst_acq_n             1     in        asynchronous reset of the clk_acq domain, low
clk_reg               1     in        register port clock, 50 MHz
rst_reg_n             1     in        asynchronous reset of the clk_reg domain, low
smp_ch0_data ..       128   in        16 samples of channel K, lane l in bits
smp_ch3_data                          [8l+7:8l], two's complement, lane 0 earliest
smp_ch0_valid ..      1     in        the word on smp_chK_data holds samples
smp_ch3_valid
trig_valid            1     out       a trigger is issued in this cycle
trig_cycle            48    out       cycle of the trigger event (section 4.1)
trig_lane             4     out       lane of the trigger event
trig_frac             5     out       fraction of the trigger event, 1/32 sample
trig_kind             2     out       0 runt, 1 width, 2 pattern
trig_channel          2     out       channel of a runt or width event, 0 for pattern
trig_overrun          1     out       the event's cycle had an overrun (section 5.3)
reg_req               1     in        register request, four-phase
reg_we                1     in        1 for a write
reg_addr              16    in        register address (word address)
reg_wdata             32    in        write data
reg_ack               1     out       register acknowledge, four-phase
reg_rdata             32    out       read data, valid while reg_ack is 1
scan_en               1     in        scan shift enable
scan_mode             1     in        scan mode: clock gates open, reset bypass
scan_in               4     in        scan chain inputs
scan_out              4     out       scan chain outputs
===================== ===== ========= =================================================

When ``trig_valid`` is 0, every other ``trig_`` output is 0. When ``reg_ack`` is
0, ``reg_rdata`` is 0. Chains 0 and 1 pass through the four tiles, chain 2
holds the top's ``clk_acq`` flip-flops and chain 3 its ``clk_reg`` flip-flops.
In the RTL of both levels the chains are not yet stitched and ``scan_out``
is 0.

3 Ports of trg_tile
===================

The channel tile is hardened once and placed four times. Its ports follow the
data flow: samples enter from the south, crossings leave to the north, and the
broadcast enters on the west edge and leaves on the east edge at the same
offsets.

===================== ===== ========= =================================================
Port                  Width Direction Function
===================== ===== ========= =================================================
clk_acq               1     in        acquisition clock
rst_acq_n             1     in        synchronized reset (released by the top)
smp_data              128   in        samples of the word entering the tile
smp_valid             1     in        the word holds samples
scan_en               1     in        scan shift enable
scan_mode             1     in        scan mode
scan_in               2     in        scan chain inputs (west)
scan_out              2     out       scan chain outputs (east)
bcast_in_timebase     48    in        cycle of the word at smp_data (section 3.1)
bcast_in_cmd          3     in        command marks {stop, arm, apply}
bcast_in_hop          2     in        index of this tile, 0 to 3
bcast_in_cfg_valid    1     in        configuration write
bcast_in_cfg_addr     8     in        configuration address (low 8 bits of reg_addr)
bcast_in_cfg_data     32    in        configuration data
bcast_out_*           ..    out       the bcast_in_* set, registered once, east
xing_valid            1     out       the bundle describes a cycle with samples
xing_cycle            48    out       cycle of the bundle
xing_state_prev       1     out       S before interval 0 of the cycle
xing_state            16    out       S after interval l, bit l
xing_frac             80    out       fraction of the S change in interval l, bits [5l+4:5l]
xing_overrun          1     out       a threshold had more than N crossings in the cycle
xing_restart          1     out       the cycle is a restart (section 5.4)
xing_cmd              3     out       command marks {stop, arm, apply} of the cycle
qual_valid            1     out       a runt or width event was qualified in the cycle
qual_lane             4     out       lane of the earliest qualified event
qual_frac             5     out       fraction of that event
qual_kind             2     out       0 positive runt, 1 negative runt, 2 positive width,
                                      3 negative width
===================== ===== ========= =================================================

A ``xing_frac`` field is 0 in an interval without a change of S. The ``qual_``
fields other than ``qual_valid`` are 0 when it is 0. The bundle of a cycle
without samples has ``xing_valid`` = 0, carries its ``xing_cycle`` and
``xing_cmd``, holds S (``xing_state_prev`` and every ``xing_state`` bit equal
the held value), and has every other field 0. An arm mark on such a cycle still
drops the measurements in progress.

3.1 Broadcast timing
--------------------

The value of ``bcast_in_timebase`` sampled at clock edge E is the cycle number
of the word that ``smp_data`` presents at the same edge. The tile registers
every ``bcast_in_`` signal once and drives ``bcast_out_timebase`` with the
registered value plus 1 and ``bcast_out_hop`` with the registered hop plus 1, so
that the next tile, one register further on, sees the true cycle too. The other
broadcast signals pass unchanged.

A command mark on ``bcast_in_cmd`` sampled at edge E applies to the word of
cycle E + 3 - ``bcast_in_hop``. Each tile delays the mark by 3 - hop cycles, so
all four tiles mark the same cycle. The marked word's bundle carries the mark on
``xing_cmd``.

A configuration write on the ``cfg`` signals is taken by tile k when its address
lies in the channel block of channel k (section 7). An apply mark on cycle c
includes every configuration write sampled at edge c - 1 or earlier, and none
sampled later. Edge c is the edge at which ``bcast_in_timebase`` is c.

3.2 Tile latency
----------------

The tile's bundle for cycle c leaves the north registers a fixed number of
edges after the word of cycle c entered the tile's input register. This tile
latency is 12 registers, counted from the input register to the north
registers inclusive (section 9).

4 Time and samples
==================

4.1 Cycles and timestamps
-------------------------

The ``clk_acq`` domain leaves reset through a two-stage reset synchronizer.
The first edge at which registers of the domain update is edge 0: it is the
third rising edge of ``clk_acq`` at which ``rst_acq_n`` is sampled high.

The feeder of channel K samples ``smp_chK_data`` and ``smp_chK_valid`` at every
edge. The word sampled at edge n enters the tile at edge c = n + L + D_K, where
L = 7 is the feeder's fixed latency and D_K (0 to 127) is the channel's applied
deskew. The number c is the word's cycle. Its samples are x(c, 0) to x(c, 15).

A timestamp (c, l, f) denotes 16c + l + f/32 sample periods, with cycle c
(48 bits), lane l (0 to 15) and fraction f (0 to 31). In units of 1/32
sample a timestamp is 512c + 32l + f, and durations are differences in these
units.

The cycle count is 48 bits wide and starts again at 0 after a reset of
``clk_acq``. It does not wrap within the life of the block.

4.2 Intervals and validity
--------------------------

Interval l of cycle c runs from x(c, l) to the next sample: x(c, l+1) for
l < 15, and x(c+1, 0) for l = 15. Only *live* intervals have crossings.
Intervals 0 to 14 of a valid cycle are live. Interval 15 of cycle c is live
when cycles c and c+1 are both valid and c+1 is not a restart (section 5.4).

A word is valid when its ``smp_valid`` is 1 after the feeder's blanking
(section 6).

5 Channel function (tile)
=========================

Each channel has a lower threshold ``lower`` and an upper threshold ``upper``,
each a signed 8-bit value, and its own qualification settings. All of them are
the *applied* values of the cycle (section 7.2). Both samples of an interval are
compared against the values applied in the interval's own cycle.

5.1 Crossings and fractions
---------------------------

A sample x is above threshold T when x > T, so the crossing level is T + 1/2
and a crossing always lies strictly inside its interval. A live interval from
x(k) to x(k+1) crosses T upward when x(k) <= T < x(k+1) and downward when
x(k) > T >= x(k+1). Its fraction is::

    f = floor(16 a / d),  a = |2T + 1 - 2 x(k)|,  d = |x(k+1) - x(k)|

which always lies in 0 to 31. An interval can cross both thresholds, in the
same direction.

5.2 First-N rule
----------------

Each threshold's crossings of a cycle (intervals 0 to 15, upward and downward
together) are numbered in lane order. The first N get their fraction. Later
crossings of that threshold get fraction 0. N is the sizing parameter of the
design (section 9), between 3 and 8.

5.3 Overrun
-----------

A cycle is an overrun cycle of the channel when either threshold has more than
N crossings in it. ``xing_overrun`` is 1 for that cycle.

5.4 Restart
-----------

A valid cycle c is a restart when cycle c-1 was not valid (the first valid cycle
after reset is one), or when an apply command marks cycle c (section 7.2),
whatever the applied values are. At a restart:

- S is loaded from the first sample: S = 1 when x(c, 0) > ``upper``, else 0;
- no edge is reported, since interval 15 of cycle c-1 is not live;
- runt and width measurements in progress are dropped;
- ``xing_restart`` is 1 for the cycle, and the merge drops its pattern
  measurement (section 8.2).

5.5 Channel state S
-------------------

Outside a restart S changes only at crossings. It rises at an upward crossing
of ``upper`` while S is 0, and falls at a downward crossing of ``lower`` while
S is 1, at that crossing's timestamp. A monotonic interval cannot do both, so
S changes at most once in an interval. For ``upper`` >= ``lower`` and
consecutive valid samples this equals the rule that S is 1 after x > ``upper``,
0 after x <= ``lower`` and unchanged otherwise. With ``upper`` < ``lower`` the
crossing rule above still holds as written.

Through cycles that are not valid, S keeps its value. In the bundle of a cycle,
``xing_state_prev`` is S before interval 0 (after the load at a restart),
``xing_state[l]`` is S after interval l, and ``xing_frac[l]`` is the fraction
of the change in interval l.

5.6 Pulse widths
----------------

A positive pulse runs from a rise of S to the next fall of S, a negative pulse
from a fall to the next rise. Its duration is the difference of the two
timestamps. It is qualified when its kind is enabled and
``min <= duration <= max`` with the channel's ``WIDTH_MIN`` and ``WIDTH_MAX``
(unsigned 32 bits). A duration of 2^32 units or more is never qualified. The
event's timestamp is that of the ending change.

5.7 Runts
---------

A positive runt runs from an upward crossing of ``lower`` to the next downward
crossing of ``lower``, when no sample strictly between the two crossings is
above ``upper``. A negative runt runs from a downward crossing of ``upper`` to
the next upward crossing of ``upper``, when no sample strictly between them is
at or below ``lower``. A candidate that meets such a sample is dropped, and the
next starting crossing begins a new one. A runt is qualified against
``RUNT_MIN`` and ``RUNT_MAX`` as in section 5.6, and its event is the ending
crossing.

5.8 Dropping measurements
-------------------------

A restart (section 5.4) and an arm mark (section 8.3) on cycle c drop every
pulse and runt measurement whose start lies before cycle c. Crossings in cycle
c itself may start new ones.

5.9 Qualified event of the tile
-------------------------------

Of the qualified events whose ending crossing lies in cycle c, the tile reports
the earliest (lane, then fraction) on ``qual_``. Events at the same timestamp
are ordered positive runt, negative runt, positive width, negative width.

6 Feeder and deskew (top)
=========================

Each channel's deskew D_K is a shadow register (section 7) applied by an apply
command. From the cycle T on which a new deskew D_new is applied, the word of
cycle c >= T is the word sampled at edge c - L - D_new.

The feeder keeps a blanking count R, which is 0 after reset. At an apply on
cycle T that changes the deskew by delta = D_new - D_old, R becomes R + delta,
and at least 1 when delta is negative. The word of every cycle on which R is
above 0 is made not valid, and R falls by one after each such cycle. For a
single change this blanks:

- the word of cycle T when the delay shrinks (the seam, where samples are
  skipped);
- the words of cycles T to T + delta - 1 when the delay grows (the span that
  was already delivered).

Changes closer together than their spans add up in R, so no interval joins
unrelated samples and no sample is delivered twice. The samples of a word made
not valid are of no consequence. After reset the feeders deliver D_K = 0 and no
valid word until the word sampled at edge 0 arrives.

A memory test (section 11) that begins on cycle c makes the word of every
cycle from c on not valid if it was sampled at an edge before c + 1,410, in
every feeder. The blanking count R is not changed by the test.

Through the blanked cycles the channel keeps its state S from the old
alignment, and that held S takes part in the pattern (section 8.1). Software
that raises a deskew therefore sets ``STOP`` in the ``APPLY`` and arms the
engine again at least 128 cycles after the command's cycle, when every
channel has restarted.

7 Registers
===========

7.1 Register port
-----------------

Transfers use a four-phase handshake on ``clk_reg``. The host drives
``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``. The block
raises ``reg_ack``, with ``reg_rdata`` on a read. The host then lowers
``reg_req``, and the block lowers ``reg_ack``. The host keeps its outputs stable
from raising ``reg_req`` until it sees ``reg_ack``, and raises ``reg_req`` again
no earlier than the cycle after it sees ``reg_ack`` low. Writes to unused
addresses are ignored, and reads of them return 0. A write returns
``reg_rdata`` = 0.

Accesses to the log (0x1000 to 0x11FF), to ``ID`` and to unused addresses are
served in ``clk_reg``. All other registers live in ``clk_acq`` and are reached
through a four-phase handshake with two-stage synchronizers in each direction.
The port carries one access at a time, so two accesses never reach ``clk_acq``
in the same cycle (a ``CMD`` write and a shadow write, for example), and they
take effect in the order of the handshakes. The latency of the handshake is not
specified.

7.2 Shadow registers and commands
---------------------------------

Every register marked *shadow* below is written to a shadow copy, which reads
back at once. The values that the data path uses, the *applied* values, change
only when an apply command takes effect. A command is written to ``CMD`` with
a target cycle T given by its low 16 bits. It takes effect on the word of the
first cycle c with c mod 2^16 = T that lies at least 32 cycles after the write
reaches ``clk_acq``, in every tile, the feeders and the merge at once:

- ``APPLY``: all shadow values become the applied values from cycle c on,
  every channel restarts at c (section 5.4), and the pattern measurement is
  dropped.
- ``ARM``: the engine is armed at the start of cycle c (section 8.3).
- ``STOP``: the engine is disarmed at the start of cycle c.

A command is committed 32 cycles before the cycle it acts on, and from then on
it takes effect in full whatever is written later. A write to ``CMD`` replaces a
command that has not been committed, and a write with none of bits 16 to 18
set cancels it. A ``CMD`` write that reaches ``clk_acq`` after a command has
committed is a new command of its own. With no command bit it cancels nothing,
and with the same target it waits for the next match. Several committed
commands can be in flight, and each takes effect on its own cycle.

The host chooses T at least 256 cycles after the value read from
``TIMEBASE_LO``, which covers the register handshake in both directions and the
commit lead. A target already passed waits for the next time the low 16 bits
match (65,536 cycles later), and so may one nearer than 256 cycles.

A shadow write taken in ``clk_acq`` after a ``CMD`` write and up to the
command's cycle c may or may not be included, so the host writes the shadows
first. A shadow write taken at a ``clk_acq`` edge after edge c (the edge at
which the word of cycle c enters the tiles) is never included, in the tiles,
the feeders or the merge. A shadow reads back the last value written to it,
whether or not an apply has taken it.

``STATUS.pending`` is 1 from a ``CMD`` write with a command bit until the
command takes effect. A cancel clears it at once, unless a committed command
is still in flight.

7.3 Register map
----------------

The registers are listed below. Addresses are word addresses on ``reg_addr``.
Channel K's block starts at 0x0010 + 0x10 K. Reset values are 0 unless listed.

======== ============= ====== ====== ==========================================
Address  Name          Access Domain Fields
======== ============= ====== ====== ==========================================
0x0000   ID            RO     reg    0x42575447
0x0001   STATUS        RO     acq    [0] armed, [1] pending, [2] log full
0x0002   CMD           WO     acq    [15:0] target T, [16] APPLY, [17] ARM,
                                     [18] STOP; reads 0
0x0003   TIMEBASE_LO   RO     acq    cycle count [31:0]; a read also latches
                                     [47:32] into TIMEBASE_HI
0x0004   TIMEBASE_HI   RO     acq    [15:0] cycle count [47:32] as latched
0x0005   MODE          shadow acq    [0] continuous, [1] pattern enable
0x0006   PATTERN_TABLE shadow acq    [15:0] bit v is 1 when vector v is true
0x0007   PATTERN_MIN   shadow acq    [31:0] minimum pattern-true duration
0x0008   PATTERN_MAX   shadow acq    [31:0] maximum pattern-true duration
0x0009   LOG_COUNT     RO     acq    [8:0] records in the log, 0 to 256
0x000A   LOG_CLEAR     WO     acq    any write empties the log; reads 0
0x000B   MBIST_CTRL    WO     acq    [15:0] target T (bit 0 ignored),
                                     [16] START; reads 0 (section 11)
0x000C   MBIST_STATUS  RO     acq    [0] running, [1] done, [2] aborted,
                                     [21:4] fail bits (section 11)
0x000D   HOLDOFF       shadow acq    [31:0] holdoff H in cycles (section 8.6),
                                     from release 1.3
+0x0     THRESHOLD     shadow acq    [7:0] lower, [15:8] upper, signed
+0x1     QUALIFY       shadow acq    [0] positive runt, [1] negative runt,
                                     [2] positive width, [3] negative width
+0x2     RUNT_MIN      shadow acq    [31:0]
+0x3     RUNT_MAX      shadow acq    [31:0]
+0x4     WIDTH_MIN     shadow acq    [31:0]
+0x5     WIDTH_MAX     shadow acq    [31:0]
+0x6     DESKEW        shadow acq    [6:0] deskew D_K in cycles
0x1000+  LOG           RO     reg    record i at 0x1000 + 2i: low word, then
                                     high word (section 8.5)
======== ============= ====== ====== ==========================================

In release 1.2, 0x000D is an unused address. ``TIMEBASE_LO`` returns the cycle
of the word that enters the tiles at one edge between the request and the
acknowledge. ``TIMEBASE_HI`` returns the high part latched by the last
``TIMEBASE_LO`` read, 0 after reset. A read of ``STATUS`` or ``LOG_COUNT`` while
the value changes returns the value of one edge X between the request and the
acknowledge. ``STATUS.armed`` at that edge X shows the engine after cycle
X - 20, and ``STATUS.pending`` is 0 from edge c of the command's cycle c.
Unwritten bits of a register read as 0.

7.4 Resets of one domain
------------------------

A reset of ``clk_acq`` alone (``rst_acq_n`` low, ``rst_reg_n`` high) clears the
whole ``clk_acq`` domain: the cycle count, every shadow and applied value, the
tile and merge state, the pending command, a holdoff in progress and the log
count. The triggers and
records of the cycles before it are gone. The register port keeps working for
``ID`` and the log, which then reads as empty. A log read requested within two
``clk_reg`` cycles after ``rst_acq_n`` falls may still return a record logged
before the reset, and later ones return 0. A ``clk_acq`` access that is
waiting when the reset begins, or that is requested during it, is not
acknowledged while the domain is in reset. It is carried out once, on the reset
state, after the domain leaves reset, and then acknowledged. An access that
the port acknowledged before the reset began was carried out on the old state,
which the reset then clears. Once the domain runs again, ``STATUS`` and
``LOG_COUNT`` read 0.

A reset of ``clk_reg`` alone clears the register port: ``reg_ack`` falls, a
transfer in progress ends and the copy of the record count is 0. A write in
progress takes effect once or not at all, and is never partly applied. The data
of a read in progress is lost. The ``clk_acq`` domain keeps running, with its
configuration, commands, armed state, holdoff, triggers and log, and ``STATUS``
reads as before. Log reads return 0 until a ``clk_acq`` access reloads the copy
(section 8.5). A new access can be made in the first ``clk_reg`` cycle after
the reset ends and is served normally.

Each domain sees the other's reset through a reset synchronizer in its own
clock followed by a two-stage synchronizer, and uses it only as a synchronous
clear of its side of the handshake.
What a reset of each domain does during a memory test is given in section
11.5.

The testbench of ``trg_top`` runs each of these cases as listed below.

========================================================= ==============
Case                                                      Bench run
========================================================= ==============
``rst_acq_n`` alone, in mid-traffic                       test=reset_acq
``rst_acq_n`` at each point of a register access          test=reset_acq
Access in the first ``clk_reg`` cycle after ``rst_acq_n`` test=reset_acq
``rst_reg_n`` alone, in mid-traffic                       test=reset_reg
``rst_reg_n`` at each phase of a register access          test=reset_reg
Access in the first ``clk_reg`` cycle after ``rst_reg_n`` test=reset_reg
========================================================= ==============

The cases of a reset during a holdoff are listed in section 8.6.

8 Merge and trigger (top)
=========================

8.1 Pattern
-----------

The merge forms the vector V = {S3, S2, S1, S0} of the four channels' states
and looks up P = ``PATTERN_TABLE``[V]. At the start of cycle c, V is formed from
the four ``xing_state_prev`` values. Within the cycle, the changes of all four
channels are taken in timestamp order. Changes with equal timestamps apply
together, and P is evaluated after each group.

A channel whose cycle is not valid (switched off, or blanked after a deskew
increase) keeps its S, and the held S enters V. Pattern events do not wait
until every channel has restarted, so that a channel the table ignores, or
one that is not used, never blocks them.

8.2 Pattern duration
--------------------

A pattern-true interval runs from a change that takes P from 0 to 1 to the next
change that takes it from 1 to 0. Its duration is qualified against
``PATTERN_MIN`` and ``PATTERN_MAX`` as in section 5.6, and its event is the
ending change. A restart of any channel, an apply command or an arm mark on
cycle c drops the measurement at the start of c: a pattern that is already true
then is not measured until P has been 0 and rises again. A change of V at the
start of a cycle (a restart's load) never starts a measurement.

8.3 Arm, stop and trigger selection
-----------------------------------

The engine is armed or disarmed at the start of a cycle, before that cycle's
events. ``ARM`` on cycle A arms it and drops every runt, width and pattern
measurement that began before A. ``STOP`` on cycle c disarms it. When ``ARM``
and ``STOP`` mark the same cycle, the engine ends up armed.

In a cycle in which the engine is armed, the trigger is the earliest qualified
event of the enabled sources: each tile's ``qual_`` event and, when
``MODE.pattern`` is 1, the pattern event. Events at the same timestamp are
ordered channel 0, 1, 2, 3, then pattern. At most one trigger is issued per
cycle. In single mode (``MODE.continuous`` = 0) a trigger disarms the engine
from the next cycle on. In continuous mode every armed cycle with an event
triggers, outside a holdoff (section 8.6). After reset the engine is
disarmed.

``trig_overrun`` is the event channel's ``xing_overrun`` of the event cycle, and
for a pattern event the OR of all four.

8.4 Trigger output
------------------

A trigger for an event of cycle c is presented on ``trig_`` for one cycle,
a fixed number of edges after the word of cycle c entered the tiles. The
trigger latency, counted in registers from a tile's input register to the
``trig_`` output registers inclusive, is 20 (limit 21).

8.5 Event log
-------------

Each trigger is written to the log as the next record, from index 0 after reset
or a clear, until 256 records are held. ``STATUS.log_full`` is 1 while 256
records are held, and later triggers are not logged. A record holds, from
bit 0: cycle [47:0], lane [51:48], fraction [56:52], kind [58:57], channel
[60:59], overrun [61], and 0 in [63:62].

``LOG_CLEAR`` empties the log when the write reaches ``clk_acq``. A trigger in
the same cycle as the clear is the first record of the emptied log. Which of
the triggers near the clear are kept is free, but the log always holds a
contiguous run of the trigger sequence.

The register port keeps a copy of the record count in ``clk_reg``, which may lag
the true count but never leads it. Every completed ``clk_acq`` access returns
the count and loads the copy with it, except a ``LOG_CLEAR`` or ``MBIST_CTRL``
write (section 11.4). The copy is held at 0 while ``clk_acq`` is in reset. A
``LOG_CLEAR`` write leaves the copy at 0, so a record read next returns 0 until
a later access reloads the copy. A log read at an index at or above the copy
returns 0 without reading the SRAM, so a read never meets the write of the same
record. A host reads ``LOG_COUNT`` first and then the records below it.

8.6 Trigger holdoff (release 1.3)
---------------------------------

``HOLDOFF`` is a shadow register (section 7.2) that holds H, a number of
``clk_acq`` cycles from 0 to 2^32 - 1. After a trigger for an event of cycle
c, no event of cycles c + 1 to c + H triggers, where H is the value applied
for cycle c. An event that is held off is neither issued nor logged, and in
single mode it does not disarm the engine. The first event after cycle c + H
triggers under the rules of section 8.3. H = 0 gives the behaviour of release
1.2 exactly. The largest H is about 28.6 s at 150 MHz.

The holdoff counts cycles, valid or not, and the trigger latency of section
8.4 is unchanged. It acts on triggers alone: runt, width and pattern
measurements go on through it, so one that starts within a holdoff and ends
after it can trigger. ``HOLDOFF`` reads back the last value written to it, 0
after a reset of ``clk_acq``.

The outcome of every request that can meet a holdoff is listed below. The
holdoff in progress started with the trigger of cycle c and ends after cycle
c + H.

========================================== ============================================================
Request                                    Outcome
========================================== ============================================================
``APPLY`` on cycle A that changes H        the holdoff in progress keeps its length; triggers of
                                           events of cycle A and later use the new H
``HOLDOFF`` write taken at an edge after   not included in that apply (section 7.2); read back at
edge A of an ``APPLY`` on cycle A          once, and applied by the next ``APPLY``
``ARM`` on cycle A within the holdoff      the engine is armed from A, and the first event after
                                           cycle c + H (and at A or later) triggers
``STOP`` within the holdoff                the engine is disarmed; the holdoff runs on
``LOG_CLEAR`` within the holdoff           the log is emptied; the holdoff runs on
``MBIST_CTRL`` start within the holdoff    accepted or ignored as in section 11.1; the holdoff runs
                                           on through the test
``rst_acq_n`` within the holdoff           the holdoff ends, and the shadow and applied H are 0; a
                                           ``HOLDOFF`` write waiting in the register port is carried
                                           out after the reset (section 7.4)
``rst_reg_n`` alone within the holdoff     no effect on the holdoff or on H
========================================== ============================================================

The testbench of ``trg_top`` runs the holdoff cases within its existing runs,
as listed below. The counter's upper bits, which a real holdoff reaches only
after up to 4.3e9 cycles, are checked from forced counter states by a bench
of its own (test=holdoff_counter), which does not count at a release.

========================================================= ==============================
Case                                                      Bench run
========================================================= ==============================
H = 0 in every run, with release 1.2's results            every run
A burst in continuous mode at H = 1, 255 and 256          test=log+holdoff_burst
The start of a holdoff at H = 2^32 - 1                    test=arm+holdoff_arm+
                                                          holdoff_mbist
Single mode with an ``ARM`` inside and just after the     test=arm+holdoff_arm+
holdoff                                                   holdoff_mbist
An ``APPLY`` that changes H during a holdoff              test=runt_width+config_flight+
                                                          holdoff_apply
A ``HOLDOFF`` write taken after the apply's edge          test=runt_width+config_flight+
                                                          holdoff_apply
``rst_acq_n`` in mid-holdoff, then an access in the       test=reset_acq+holdoff_reset
first ``clk_reg`` cycle after the reset ends
``rst_reg_n`` alone in mid-holdoff, then an access in     test=reset_reg+holdoff_reset
the first ``clk_reg`` cycle after the reset ends
``MBIST_CTRL`` starts in a holdoff, ignored while armed    test=arm+holdoff_arm+
and accepted after ``STOP``, then an ``ARM`` after the    holdoff_mbist
test and inside the holdoff
Counter states with each upper bit set                    test=holdoff_counter
========================================================= ==============================

9 Sizing and latency
====================

The sizing parameter N is the number of crossings interpolated per threshold
per channel per cycle. The pipeline of a word through the block is:

============================ ========= ==========================================
Section                      Registers Content
============================ ========= ==========================================
Tile input                   2         input register, wait for the next word
Compare and select           2         compares, operands, first-N selection
Interpolate                  3         restoring division, 2 + 2 + 1 bits
Scatter and qualify          4         fractions to lanes, scans, durations
Tile output                  1         north registers
Merge transport              2         above each tile, at the merge band
Merge                        5         order, pattern, last rise, duration, select
Output                       1         ``trig_`` registers
Total                        20        limit 21
============================ ========= ==========================================

10 Scan mode
============

Both levels have full scan. The ports ``scan_en`` and ``scan_mode`` select the
mode as listed below. Every function of sections 4 to 8 is specified for
``scan_mode`` at 0.

========= ========== ============================================================
scan_mode scan_en    Function
========= ========== ============================================================
0         0          functional mode
1         1          shift: every flip-flop loads from its chain predecessor
1         0          capture: every flip-flop loads its functional input
0         1          not used, with no specified outcome
========= ========== ============================================================

With ``scan_mode`` at 1, every clock gate passes its clock whatever its
enable, so every register behind a clock gate takes every edge of its clock,
in shift and in capture alike. In capture such a register therefore loads
its functional input at every edge, where in functional mode it holds its
value until its enable is asserted. This holds in the tile and at the top,
on ``clk_acq`` and on ``clk_reg``. The reset synchronizers pass
``rst_acq_n`` and ``rst_reg_n`` straight through while ``scan_mode`` is 1,
so that a value shifted into a synchronizer never resets the domain.

With ``scan_mode`` back at 0 the clock gates follow their enables again from
the next edge. The state left by scan mode is not specified, so a reset of
both domains must follow before functional operation.

The scan mode tests (test=tile_scan_mode and test=scan_mode) run a case,
then hold ``scan_mode`` at 1 and ``scan_en`` at 0 with no write, mark or
access in flight, for 64 ``clk_acq`` edges in the tile and 48 ``clk_reg``
edges at the top. A checker in every clock gate cell requires its gated
clock to rise at each of those edges. At the top two memory tests follow,
with scan mode held in the same way during the feeder March C- of the first
and the first pass of the second, and both domains reset after each. Both
domains are then reset and the case runs again with every output checked.

11 Memory test
==============

The block tests its 18 SRAMs with a built-in self-test (MBIST), started and
read over the register port in functional mode. Each macro is tested through
its own BIST pins, by March C- with a solid and a checkerboard background,
and the two log macros also through port B with address words. Every section
above holds with no test running.

11.1 Start and status
---------------------

A write to ``MBIST_CTRL`` with ``START`` set requests a test. It is accepted
only when no test runs, ``STATUS.armed`` is 0, ``STATUS.pending`` is 0, and
no ``ARM`` mark has reached tile 0 (edge c - 3 of the ``ARM``'s cycle c) and
no trigger has been on ``trig_`` in the 32 cycles before, as seen when the
write reaches ``clk_acq``. Otherwise it is ignored and nothing changes. A
write with ``START`` clear starts nothing. The 32 cycles cover the time that
an ``ARM`` takes to reach the merge, which sets ``STATUS.armed`` 20 cycles
after ``pending`` falls, and the time that a trigger takes to reach the log.

When a start is accepted, ``MBIST_STATUS`` becomes running with every other
bit 0, and the log is emptied as by ``LOG_CLEAR``. The test begins on the
first cycle c that lies at least 32 cycles after the write reaches
``clk_acq`` with c mod 2^16 = T, where bit 0 of T is taken as 0. The host
chooses T as for ``CMD`` (section 7.2), and c is always even. The test ends
with ``done`` or ``aborted`` set and ``running`` clear.

``MBIST_STATUS`` is listed below. It is 0 after a reset of ``clk_acq`` and
holds its value after a test until the next accepted start or a reset of
``clk_acq``.

========= ======== ================================================================
Bits      Field    Meaning
========= ======== ================================================================
[0]       running  1 from the accepted start until the test ends
[1]       done     the test ran to its end
[2]       aborted  the test was ended by a reset of ``clk_reg`` (section 11.5)
[19:4]    fail     bit 4 + 4K + M: macro M of feeder K failed
[20]      fail     the log macro of the low record words failed
[21]      fail     the log macro of the high record words failed
========= ======== ================================================================

Feeder K's macro M holds lanes 8(M mod 2) to 8(M mod 2) + 7 of the older word
of each stored pair for M = 0 and 1, and of the newer word for M = 2 and 3. A
fail bit is set when any read of its macro returns a value other than the one
expected, and stays set until the next accepted start. The fail bits can be
read while the test runs and show what has been found so far. A test that
ends with ``done`` and every fail bit 0 reads 0x00000002.

11.2 Sequence and duration
--------------------------

Every macro gets March C- (w0; up r0,w1; up r1,w0; down r0,w1; down r1,w0;
r0), first on the solid background (0 is all zeros) and then on the
checkerboard (bit j of 0 is the parity of j plus bit 0 of the address).
Writing 1 writes the inverse of 0. A read is followed by a cycle without a
read, so the final r0 of each background takes two cycles a word.

The steps and their lengths are listed below, with c as edge 0.

====================================== ======== ====================================
Step                                   Clock    Edges or length
====================================== ======== ====================================
Feeder macros, all 16 in step          clk_acq  c to c + 1,411
Log macros, port A, March C-           clk_acq  c to c + 5,633
Log macros, port A, address words      clk_acq  c + 5,634 to c + 5,889
Log macros, port B, first pass         clk_reg  262 edges after the hand-over
Log macros, port A, inverse words      clk_acq  256 edges
Log macros, port B, second pass        clk_reg  262 edges after the hand-over
Port A close                           clk_acq  2 edges
====================================== ======== ====================================

The address word of address a is a repeated four times (a, a, a, a in bytes
3 to 0), and the inverse word is its complement. Each pass reads all 256
words of both log macros through port B in ascending order, one a
``clk_reg`` cycle, and compares them with the words that port A wrote. The
passes are handed over between the clocks by a four-phase handshake with
two-stage synchronizers. With the clocks at 150 MHz and 50 MHz a test takes
about 7,800 ``clk_acq`` cycles (52 us) from c.

11.3 Effect on the data path
----------------------------

The test overwrites every SRAM word. From cycle c on, the word of any cycle
is not valid if it was sampled at an edge before c + 1,410 (section 6). The
words of cycles c to c + 1,409 + L + D_K are therefore not valid, and each
delay line then refills. The blanking count, the deskew and the alignment are
kept.

No trigger is issued while a test runs, because a start is accepted only
while the engine is disarmed with no command pending, and ``CMD`` writes are
ignored until the test ends. The log is empty at the end of the test, and
``trig_valid`` stays 0 until an ``ARM`` written after the end takes effect.

11.4 Requests during a test
---------------------------

The outcome of every register request made while a test runs, from the
accepted start until the end, is listed below.

========================================== ======================================================
Request                                    Outcome
========================================== ======================================================
``MBIST_CTRL`` with ``START``              ignored
``CMD`` (``APPLY``, ``ARM``, ``STOP`` or   ignored, and no command is waiting or in flight
a cancel)
Shadow writes, ``DESKEW`` included         written to the shadow and read back as usual, applied
                                           by the first ``APPLY`` after the test
``LOG_CLEAR``                              no effect
``LOG`` reads                              0, without enabling port B
``LOG_COUNT``                              0
``STATUS``                                 armed 0, pending 0, log full 0
``MBIST_STATUS``                           running, with the fail bits found so far
``ID``, ``TIMEBASE_LO``, ``TIMEBASE_HI``   as usual
========================================== ======================================================

A write to ``MBIST_CTRL``, accepted or not, sets the register port's copy of
the record count to 0 in the same way as ``LOG_CLEAR`` (section 8.5). ``LOG``
reads then return 0 until a later ``clk_acq`` access brings the count back.

11.5 Resets during a test
-------------------------

A reset of ``clk_acq`` ends the test at once, at any point. Every BIST enable
falls with the reset, port B's as well, and ``MBIST_STATUS`` reads 0 once the
domain runs again. The words that the test was writing are left undefined,
which has no effect, because the reset clears every valid bit and the log.

A reset of ``clk_reg`` alone, held or pulsed, that begins after the start is
accepted and before edge E - 2 makes the test end as aborted. E is the edge
at which port A's BIST enable is first 0 again at the end of the test. The
reset is seen in ``clk_acq`` through two synchronizers, so one that begins at
edge E - 2 or later leaves the test done, with both passes complete. The feeder macros and the
port A March C- are not affected and run to their end. If the reset comes
before the first hand-over, the test ends with ``aborted`` when the address
words are written. If it comes during a hand-over or a pass, port B's BIST
enable falls with the reset, the ``clk_acq`` side withdraws its request
within a few cycles, closes port A and ends the test with ``aborted``. The
fail bits keep what was found. The ``clk_reg`` side starts no pass after a
reset until it has seen the request withdrawn, so a pass never starts again
by itself. The effect on the data path (section 11.3) is the same as for a
test that ends with ``done``.

11.6 Pins and modes
-------------------

The macros forbid any operation in the cycle before and the cycle after a
change of a port's BIST enable. Each change therefore has one cycle on each
side in which neither the BIST nor the functional memory enable of that port
is asserted. A reset that drops a BIST enable at once is the only exception.

With ``scan_mode`` at 1 every BIST enable is 0, so the macros keep their
functional pins in shift and capture.

11.7 Test runs
--------------

The testbench of ``trg_top`` checks the memory test with SRAM models that
take injected faults and fail on any operation next to a change of a BIST
enable. The cases and their runs are listed below.

========================================================= ================
Case                                                      Bench run
========================================================= ================
A test on good memories, status and empty log             test=mbist
Each fault in each macro type, every fail bit set once    test=mbist
A start while armed, pending or running                   test=mbist
A start 24 cycles after a trigger, accepted, and one      test=mbist
within the 32 cycles, ignored
Each register request of section 11.4 during a test       test=mbist
A log read after a test, with the log refilled            test=mbist
Every BIST enable 0 while ``scan_mode`` is 1, during a    test=mbist
feeder March C- and a port B pass
``rst_acq_n`` alone in each step of the test              test=mbist_reset
``rst_reg_n`` held and pulsed at each hand-over phase     test=mbist_reset
and in mid-pass
``rst_reg_n`` from edge E - 3 (aborted) and from edges    test=mbist_reset
E - 2 and E - 1 (done), held and pulsed
Access in the first cycle after each reset ends           test=mbist_reset
A test followed at once by deskew increases on every      test=mbist_reset
channel, then a sustained workload
Every BIST enable 0 while ``scan_mode`` is 1              test=scan_mode
========================================================= ================
