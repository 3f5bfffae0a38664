.. ===========================================================================
.. design_review.rst : review findings, fixes and their tests
.. ===========================================================================

=====================================
Bronzewing-TRG design review findings
=====================================

1 Review
========

The architecture plan was reviewed before design work, by working concrete
cases through it and recomputing its budgets. Only faults shown by a failing
case were kept. The plan was then fixed, and the block specification and the
interface specification describe the design after those fixes. Changes to the
architecture made later were reviewed in the same way, the command scheme with
a 16-bit target cycle among them.

2 Findings
==========

The findings are listed below. Rows 1 to 14 are faults in the plan. Rows 15
to 18 were found in the design after it and are fixed in the interface
specification. Rows 19 to 25 come from the review of the target-cycle command
scheme, and row 26 came up while the clock budgets were derived for the block
specification. Rows 27 to 30 come from the review of the memory test of
release 1.2 (block specification, section 12). Severity is high (H) or medium (M), as judged when each fault
was found. Where a fault needs a change to the interface specification, the
fix says so and stays open. The tests and runs named in the last column
exist and pass on the frozen RTL and the routed layouts (runs r02 to r06),
except where the column says otherwise. Each bench run named holds the row's
exact case, and the layout rows name the run and the script that measured
them. The tests of rows 5 and 9 failed on the RTL of the N = 6 freeze, which
was corrected for them (run r11), and pass on the RTL as it stands.

+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| No. | Failing case                                 | Sev. | Fix                                  | Covered by                             |
+=====+==============================================+======+======================================+========================================+
| 1   | The feeder served one parity of deskew only. | H    | A 128-bit register holds the high    | test=deskew (ramps at deskew 0, 1, 126 |
|     | Reads on odd edges, captured two edges       |      | half one cycle longer and the output | and 127, and a ramp of flat words 0,   |
|     | later, changed the capture register only on  |      | multiplexer chooses by the parity of | 10, 20 ... at deskew 0 and 1), RTL     |
|     | odd edges, so at a deskew one larger the     |      | L + D. L = 7 is odd, and ``A_REN``   | assertion on the feeder's SRAM read    |
|     | output ran s, s+3, s+2, s+5, and a ramp 0,   |      | is low on write cycles.              | path                                   |
|     | 10, 20, 30 left as 0, 30, 20, 50 with a      |      |                                      |                                        |
|     | false crossing.                              |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 2   | Two rules for S disagreed after a gap. With  | H    | S is loaded from the first sample at | test=gaps (flat low, one cycle not     |
|     | lower 10 and upper 50, cycle 100 all 0,      |      | a restart and changes only at        | valid, flat high, on channel 3),       |
|     | cycle 101 not valid and cycle 102 all 100,   |      | crossings after that. A restart      | test=tile_restart of ``trg_tile_tb``   |
|     | the sample rule raised S with no crossing to |      | reports no edge, drops measurements  |                                        |
|     | time it, while the crossing rule kept S at 0 |      | and is sent north on                 |                                        |
|     | for a whole cycle above upper.               |      | ``xing_restart``.                    |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 3   | The merge armed at a different cycle from    | H    | Each tile carries its aligned        | test=arm (re-arm with width events in  |
|     | the tiles. It took the arm from the          |      | command marks north on ``xing_cmd``, | flight; a pattern from t-40 to t-17    |
|     | configuration bus about 15 cycles ahead of   |      | and the merge acts on tile 0's       | qualified before an ARM at t in single |
|     | the data, so a pattern from t-40 to t-17     |      | marks. The rule for an arm and a     | mode)                                  |
|     | triggered after an arm at t, and a stale     |      | trigger in one cycle is row 16.      |                                        |
|     | event used up a single-mode arm.             |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 4   | A change of S after lane 15 landed in the    | M    | ``xing_state[l]`` and                | test=pattern (rise at (c, 14, 20),     |
|     | next bundle. With ``xing_state`` as S after  |      | ``xing_frac[l]`` describe interval   | fall at (c, 15, 16), maximum 30),      |
|     | each sample, a pattern from (c, 14, 20) to   |      | l, so bit 15 uses x(c+1, 0).         | test=tile_widths (ends in lane 15)     |
|     | (c, 15, 16), 28 units against a maximum of   |      |                                      |                                        |
|     | 30, was measured as 44 and missed.           |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 5   | A reset of one domain faked or repeated a    | H    | Address, data and read-data holds    | test=reset_reg (each phase, and 3 to   |
|     | transfer. ``rst_acq_n`` falling between the  |      | have no reset, and ``clk_acq``       | 12 clk_acq cycles after the request),  |
|     | two ``clk_reg`` stages of the acknowledge    |      | copies them where its synchronized   | test=reset_acq (3 to 26 cycles into an |
|     | still acknowledged a write that the reset    |      | request rises. The other domain's    | access), which failed at 14 and 17     |
|     | undid, and ``rst_reg_n`` falling after the   |      | reset reaches the handshake as in    | cycles before the acknowledge          |
|     | request reached ``clk_acq`` wrote cleared    |      | row 15, and clears the ``clk_reg``   | synchronizer took the reset at once    |
|     | address and data (0 to address 0).           |      | acknowledge synchronizer at once.    |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 6   | The reset synchronizers on the scan chains   | H    | The reset synchronizer passes its    | scan shift simulation through every    |
|     | reset their domain during shift. A 0 shifted |      | port through while ``scan_mode`` is  | chain (``make scan_sim``), whose       |
|     | into the second stage cleared every chain,   |      | 1, and the shift constraints hold    | patterns shift 0s through the reset    |
|     | tiles included.                              |      | the resets inactive.                 | synchronizers; not run on the RTL      |
|     |                                              |      |                                      | benches                                |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 7   | A deskew change joined unrelated samples or  | M    | The new deskew takes effect by APPLY | test=deskew (channel 1 from 100 to 20  |
|     | repeated a span. From 100 to 20 it joined    |      | on a target cycle. The feeder blanks | and back to 100 under a sustained      |
|     | s(t-L-100) to s(t+1-L-20) with valid high    |      | the seam, or the repeated span when  | ramp, and changes both ways on every   |
|     | and interpolated across the seam. From 20 to |      | the delay grows, through a count     | channel)                               |
|     | 100 it processed 80 cycles twice and logged  |      | that adds up close changes, and      |                                        |
|     | their triggers again.                        |      | every channel restarts.              |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 8   | A threshold write landed between compare and | M    | Tile settings are shadowed and       | test=runt_width+config_flight (upper   |
|     | interpolate. Upper 10 to 40 with x(k) = 5    |      | applied on a command cycle, and the  | 10 to 40 with intervals from 5 to 20   |
|     | and x(k+1) = 20 in flight was flagged with   |      | applied values travel with the       | on both sides of the apply, and the    |
|     | 10 and divided with 40 (a = 71, d = 15), and |      | samples.                             | runt and width settings)               |
|     | the divider returned 31, a fraction no model |      |                                      |                                        |
|     | gives.                                       |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 9   | A read of the record being written was torn. | M    | ``clk_reg`` keeps a copy of the      | test=log (reads at and above the count |
|     | With the count at 5, a poll of index 5 met   |      | count that lags but never leads, and | while triggers arrive, and records     |
|     | the write of the sixth trigger on the        |      | a read at or above it returns 0      | read right after a LOG_CLEAR, which    |
|     | two-port macro, which has no collision       |      | without enabling port B. A           | failed while the clear loaded the copy |
|     | handling, so the two words came from         |      | LOG_CLEAR write leaves the copy at   | with the count from before it)         |
|     | different triggers.                          |      | 0.                                   |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 10  | Five division steps did not fit two stages.  | H    | Three interpolate stages (2 + 2 + 1  | run r02 (placed and routed tile at the |
|     | One step costs about 2.46 ns at the slow     |      | bits), with a and d formed in the    | slow corner, stage summaries), run r06 |
|     | corner with OCV, so five need 12.3 ns        |      | compare stage. The latency is 20 of  | sign-off slack                         |
|     | against 11.6 ns in two stages, and the       |      | 21.                                  |                                        |
|     | operands had no stage.                       |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 11  | The skew budget was not split between the    | H    | The split of section 8.2 of the      | scripts/check_hierarchy_timing.tcl and |
|     | levels. Tile 2's pin at 1.9 ns and tile 3's  |      | block specification, and boundary    | scripts/check_clock_latency.tcl        |
|     | at 2.4 ns put the broadcast launch at 4.0 ns |      | budgets that add 5% OCV on the       | (``make own_checks``) at the slow,     |
|     | and its capture at 5.1 ns, 1.1 ns apart, and |      | unshared clock path.                 | typical and fast corners, run r06      |
|     | OCV on the unshared path adds about 0.5 ns   |      |                                      |                                        |
|     | at the slow corner.                          |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 12  | The tile was too small for its registers.    | H    | The tile is 920 x 640 um and is      | utilization check                      |
|     | 900 x 560 um at 68% gives 15.6 um2 a cell,   |      | resized from the first synthesis.    | (``scripts/check_floorplan.py``) after |
|     | and 2,300 to 3,000 scan flip-flops at 63.5   |      |                                      | the first placement, run r02           |
|     | um2 take half of it, leaving 10 um2 for each |      |                                      |                                        |
|     | other cell against about 11 um2 in placed    |      |                                      |                                        |
|     | SG13G2 datapaths.                            |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 13  | The top outline gave 75% utilization, not    | H    | Utilization counts cells, SRAMs and  | utilization check                      |
|     | 62%. The four tiles and 18 SRAMs alone (3.02 |      | tiles over the core, and the core is | (``scripts/check_floorplan.py``) after |
|     | mm2) were 67% of the 4.48 mm2 outline.       |      | sized as their sum over 0.62, about  | the first placement, runs r03 and r05  |
|     |                                              |      | 6.1 mm2 in a 6.21 mm2 L with a 300   |                                        |
|     |                                              |      | um north band at first. The          |                                        |
|     |                                              |      | floorplan script applies the rule to |                                        |
|     |                                              |      | the synthesized areas.               |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 14  | SRAM input hold was not budgeted. The 64 x   | M    | The SRAM clock pins are tapped about | hold at the fast and slow corners      |
|     | 64 macro needs 0.84 to 1.0 ns on ``A_DIN``   |      | 0.7 ns ahead of the feeder           | after clock tree synthesis, runs r03   |
|     | and 0.7 to 0.85 ns on ``A_ADDR`` at the slow |      | registers. The feeder estimate is    | and r05                                |
|     | corner against a clock-to-output of 0.27 to  |      | 1,700 cells.                         |                                        |
|     | 0.39 ns, which would take about 2,200 delay  |      |                                      |                                        |
|     | cells.                                       |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 15  | The other domain's reset cleared handshake   | H    | Each domain sees the other's reset   | test=reset_reg (rst_reg_n one clk_acq  |
|     | flip-flops asynchronously while running      |      | through a reset synchronizer and a   | cycle apart around the edge that       |
|     | logic sampled them. A clear landing on the   |      | two-stage synchronizer, uses it only | copies a write), test=reset_acq        |
|     | ``clk_acq`` edge that copies a write could   |      | as a synchronous clear of its own    | (rst_acq_n at each point of an access) |
|     | apply part of it, and a clear of the         |      | side, and starts no transfer until   |                                        |
|     | acknowledge copy as the requester sampled it |      | the clear has happened.              |                                        |
|     | could leave the requester waiting.           |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 16  | Single mode issued two triggers for one arm. | H    | The arm is applied at the start of   | test=arm (single mode, ARM on the      |
|     | An arm in the same cycle as a trigger won,   |      | cycle A, before that cycle's events, | cycle of a trigger)                    |
|     | so the engine stayed armed after that        |      | so a trigger in A disarms. One arm   |                                        |
|     | trigger and the next event triggered again.  |      | gives one trigger.                   |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 17  | The merge could not tell a loaded state from | M    | The tile sends ``xing_state_prev``   | test=pattern (a restart load that      |
|     | a crossing in interval 0 after a restart. A  |      | (S before interval 0). A pattern     | makes P true, then a fall 25 units in) |
|     | channel loaded with S = 1 looked like a rise |      | already true at a restart is not     |                                        |
|     | at lane 0 and started a pattern measurement  |      | measured until it has been false and |                                        |
|     | with no real start.                          |      | rises again.                         |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 18  | A change of the pattern table while armed    | M    | Merge settings are applied on the    | test=pattern (a PATTERN_TABLE write    |
|     | had no defined effect. A write during a      |      | APPLY cycle carried with the         | while channel 2's pattern is true for  |
|     | pattern-true interval ended or began it      |      | samples, and the APPLY drops the     | 60 cycles; a pattern true across an    |
|     | under a table that its start never saw.      |      | pattern measurement.                 | apply)                                 |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 19  | The host rule of 64 cycles counts from the   | M    | The interface specification asks for | test=arm (an ARM written at once after |
|     | ``TIMEBASE_LO`` read, but the 32-cycle rule  |      | 256 cycles from the TIMEBASE_LO      | a TIMEBASE_LO read 256 to 262 cycles   |
|     | counts from the CMD write. The handshake     |      | read, which covers both handshake    | before its target; a STOP for a target |
|     | alone takes 20 to 30 cycles between the two. |      | directions and the 32-cycle commit   | already passed)                        |
|     | A host that reads 1,000, spends three more   |      | lead, and states the 65,536-cycle    |                                        |
|     | ``clk_reg`` cycles and writes T = 1,064      |      | wait for a missed or passed target.  |                                        |
|     | lands the write near 1,039, under 32 cycles  |      |                                      |                                        |
|     | ahead, so the command waits 65,536 cycles    |      |                                      |                                        |
|     | (437 us) with pending at 1. A target already |      |                                      |                                        |
|     | passed waits the same way.                   |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 20  | A CMD write cannot replace a command whose   | H    | Fixed in the interface specification | test=arm (APPLY with ARM changing      |
|     | marks are already out. With an APPLY pending |      | (section 7.2): a command is          | every tile, a feeder and the merge,    |
|     | for cycle c, a STOP write that reaches       |      | committed 32 cycles before its cycle | and a STOP for the same target         |
|     | ``clk_acq`` at edge c-2 replaces it as the   |      | and then takes effect in full        | reaching clk_acq after the commit; a   |
|     | interface specification words it, but tile 0 |      | whatever is written later. Only an   | cancel after an ARM's commit)          |
|     | sampled the APPLY mark at edge c-3, so the   |      | uncommitted command is replaced, and |                                        |
|     | APPLY can only take effect in full or in     |      | a later write is a command of its    |                                        |
|     | part.                                        |      | own.                                 |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 21  | Two CMD writes in a row drop the first. A    | M    | None in the block, since the         | test=arm (APPLY for T and ARM for T +  |
|     | host that writes APPLY for T and then ARM    |      | replacement is as specified. The     | 100 written at once)                   |
|     | for T + 100 at once arms the engine with the |      | software sequence sets APPLY and ARM |                                        |
|     | old settings, and pending shows only the     |      | in one write, or waits for pending = |                                        |
|     | ARM.                                         |      | 0 between commands.                  |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 22  | The merge acts on tile 0's marks about 14    | M    | The merge's copy of the              | test=pattern (PATTERN_MAX,             |
|     | edges after the tiles. If it copied its      |      | configuration writes is delayed by   | PATTERN_MIN, MODE, THRESHOLD and       |
|     | shadows when the mark arrived, a             |      | as many edges as tile 0's marks take | PATTERN_TABLE written just after the   |
|     | ``PATTERN_TABLE`` write reaching the         |      | to reach it (block specification,    | apply's cycle)                         |
|     | register file at edge c + 5 would be applied |      | section 3). Shadow writes between    |                                        |
|     | by an APPLY of cycle c, which the tiles,     |      | the CMD write and its cycle stay     |                                        |
|     | copying at c, exclude.                       |      | free, one register at a time.        |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 23  | The merge lost a command when tile 0's word  | H    | The bundle of a cycle without        | test=arm (ARM with channel 0 switched  |
|     | was not valid. With channel 0 switched off   |      | samples carries ``xing_cycle`` and   | off around it), test=deskew (ARM while |
|     | (``smp_ch0_valid`` low), or blanked after an |      | ``xing_cmd``, and an arm mark on it  | channel 0 is blanked after an          |
|     | APPLY that raises its deskew, an ARM on a    |      | still drops measurements (interface  | increase)                              |
|     | blank cycle of channel 0 armed tiles 1 to 3  |      | specification, section 3).           |                                        |
|     | but not the merge when tile 0 cleared        |      |                                      |                                        |
|     | ``xing_cmd`` with ``xing_valid`` low.        |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 24  | A blanked channel's held state enters the    | M    | Settled in the interface             | test=deskew (the case as stated, and   |
|     | pattern. An APPLY that raises DESKEW of      |      | specification (sections 6 and 8.1):  | the sequence with STOP and an ARM 128  |
|     | channel 2 from 0 to 100 in continuous mode   |      | a channel without valid cycles keeps | cycles later)                          |
|     | blanks cycles c to c + 99, and S2 keeps the  |      | S, the held S enters the pattern,    |                                        |
|     | value of the old alignment. With the table   |      | and pattern events do not wait for   |                                        |
|     | true for S2 = 1 and S0 = 1, a qualifying S0  |      | every channel to restart, so a       |                                        |
|     | pulse at c + 10 triggers on an S2 about 100  |      | channel that the table ignores or    |                                        |
|     | cycles away from channel 0.                  |      | that is unused never blocks them.    |                                        |
|     |                                              |      | The software sequence stops the      |                                        |
|     |                                              |      | engine with the APPLY and arms it at |                                        |
|     |                                              |      | least 128 cycles later.              |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 25  | A CMD write with none of APPLY, ARM and STOP | M    | Fixed in the interface specification | test=arm (a cancel written as          |
|     | is undefined. A host that writes             |      | (section 7.2): a CMD write with no   | ``0x0000_1234`` to a waiting ARM)      |
|     | ``0x0000_1234`` to cancel a pending ARM      |      | command bit cancels an uncommitted   |                                        |
|     | cannot tell whether the ARM is cancelled or  |      | command and clears pending.          |                                        |
|     | whether pending stays 1 until cycle 0x1234,  |      |                                      |                                        |
|     | and the RTL and the model can differ.        |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 26  | The plan let a tile port register exceed the | M    | The port-register mean is at most    | scripts/check_clock_latency.tcl        |
|     | tile's insertion limit. Its port-register    |      | 2.5 ns from the pin (block           | (``make own_checks``) at the slow,     |
|     | mean could be 2.7 ns from the pin with       |      | specification, section 8.2).         | typical and fast corners, run r06      |
|     | registers 0.2 ns above it, so 2.9 ns, and    |      |                                      |                                        |
|     | with the pin at 2.4 ns, 5.3 ns from the      |      |                                      |                                        |
|     | root, over 2.7 ns and 5.1 ns.                |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 27  | BIST_EN changed while the memories ran. The  | H    | One quiet cycle on each side of      | test=mbist (SRAM models that fail an   |
|     | feeders read or write in every cycle, and    |      | every BIST_EN change, with the BIST  | operation next to a BIST_EN change,    |
|     | the first w0 followed the rise of BIST_EN by |      | and the functional memory enables at | and a test on good memories that       |
|     | one cycle, against the macros' rule of no    |      | 0 (one gate in each wrapper), and a  | passes)                                |
|     | operation in the cycle before or after a     |      | maximum delay of one period on the   |                                        |
|     | change. The write of word 0 could be lost,   |      | BIST_EN paths, with its reason.      |                                        |
|     | so a good macro failed, and the same at the  |      |                                      |                                        |
|     | end on all 16 feeder macros. Timing analysis |      |                                      |                                        |
|     | cannot see it, because BIST_EN has no timing |      |                                      |                                        |
|     | arc.                                         |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 28  | The read-port pass could not find port B     | H    | Port A writes every word with its    | test=mbist (an aliasing fault on port  |
|     | address faults. With B_ADDR[3] of a log      |      | own address (four times in 32 bits), | B of each log macro sets exactly its   |
|     | macro stuck at 0, a read of word 0x08        |      | and the pass reads those words and   | fail bit)                              |
|     | returns word 0x00. Both backgrounds give the |      | then their inverse through port B.   |                                        |
|     | two words the same value, so the fail bit    |      |                                      |                                        |
|     | stays 0.                                     |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 29  | A deskew increase after the test delivered   | M    | The valid register file is written   | test=mbist_reset (a test followed at   |
|     | test data as valid samples. The test ends at |      | with 0 in every cycle of the test,   | once by deskew increases on every      |
|     | E with deskew 100 and software writes 127,   |      | so every overwritten word is not     | channel, then a sustained workload,    |
|     | which takes effect about E + 50. From E + L  |      | valid, and no blanking counter is    | and channel 3 restarting after tests   |
|     | + 100 to E + L + 126 the feeder delivers     |      | needed.                              | at both values of c mod 4), test=mbist |
|     | cycles E - 27 to E - 1, which hold the last  |      |                                      | (channel 3 restarting at deskew 60     |
|     | pattern of the test with their valid bits    |      |                                      | after a test)                          |
|     | still 1, so false crossings follow.          |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 30  | A reset of clk_reg alone stalled the test    | M    | rst_reg_n sets a flag in clk_acq at  | test=mbist_reset (rst_reg_n held and   |
|     | and the trigger. With the pass running,      |      | once, released through a             | pulsed at each hand-over phase and in  |
|     | rst_reg_n held low cleared only the clk_acq  |      | synchronizer, and the log engine     | mid-pass, with an access in the first  |
|     | copy of the acknowledge, which was already   |      | aborts on it while it waits for or   | cycle after each reset)                |
|     | 0, so the test stayed running and no trigger |      | runs a pass. The clk_reg side takes  |                                        |
|     | could be issued until rst_acq_n. A pulse     |      | no request after its reset until it  |                                        |
|     | restarted the pass from word 0 and ended the |      | has seen the request withdrawn.      |                                        |
|     | test as done.                                |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+

3 Trigger holdoff ECO
=====================

The findings of the review of the trigger holdoff ECO of release 1.3 (block
specification, section 13) are listed below, numbered on from section 2 and
judged in the same way. The bench runs are those of the interface
specification (section 8.6), and the layout rows name the checks of the
ECO's sign-off configuration, ``signoff/trg_top_holdoff.toml``. Every test
and check in the last column passes (runs r19 and r20). The counter bench
of row 32 runs in ``make holdoff_test`` and not as an extra bench, since
the sign-off command's mutant build leaves the registers without names
(run r19).

+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| No. | Failing case                                 | Sev. | Fix                                  | Covered by                             |
+=====+==============================================+======+======================================+========================================+
| 31  | One shadow of the holdoff in the register    | H    | ``HOLDOFF`` takes the path of        | test=runt_width+config_flight+         |
|     | block cannot give the value applied at cycle |      | ``MODE`` and the pattern registers:  | holdoff_apply (an APPLY that changes H |
|     | c. The trigger of cycle c is formed between  |      | clk_acq decode, the configuration    | during a holdoff, and a ``HOLDOFF``    |
|     | edges c + 18 and c + 19. Loaded earlier, as  |      | bus, a shadow in the merge           | write taken after the apply's edge,    |
|     | an existing merge bank is at c + 13 or c +   |      | configuration whose writes are held  | against the model)                     |
|     | 15, an APPLY at c that sets H = 0 gives the  |      | back 18 edges (its hold counter      |                                        |
|     | trigger of cycle c - 2 the new H, so an      |      | widened from 4 to 5 bits), the apply |                                        |
|     | event at c + 3 triggers where H = 1000       |      | mark carried to the output stage,    |                                        |
|     | should hold it off. Loaded at c + 18         |      | and the applied H loaded when cycle  |                                        |
|     | straight from the register block's shadow, a |      | c reaches the select registers       |                                        |
|     | ``HOLDOFF`` write of 0 taken at edge c + 4   |      | (block specification, section 13.2). |                                        |
|     | reaches the apply at c, against the rule     |      |                                      |                                        |
|     | that a write taken after edge c is never     |      |                                      |                                        |
|     | included. The register port also decoded     |      |                                      |                                        |
|     | only 0x0001 to 0x000C as clk_acq registers,  |      |                                      |                                        |
|     | and the register file forwarded only 0x05 to |      |                                      |                                        |
|     | 0x08 to the merge, so a write to 0x000D was  |      |                                      |                                        |
|     | dropped.                                     |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 32  | A forced counter state cannot go in the      | M    | The design's bench checks the start  | the mutants of                         |
|     | design's bench. The design check rejects any |      | of a holdoff at H = 2^32 - 1 and     | signoff/trg_top_holdoff.toml drawn on  |
|     | reference inside the DUT, the bench also     |      | bursts at H = 255 and 256 (a carry   | the ECO design (three draws)           |
|     | runs on the synthesized and ECO netlists,    |      | out of the low byte), with the       |                                        |
|     | where the RTL path does not exist, a real    |      | holdoff cases folded into existing   |                                        |
|     | holdoff at the largest H takes 4.3e9 cycles, |      | runs. The counter's upper bits are   |                                        |
|     | and the bench already has the 12 runs that   |      | tested from forced states in a bench |                                        |
|     | its configuration allows, which must take    |      | of its own (test=holdoff_counter, in |                                        |
|     | under 40 s together.                         |      | make holdoff_test), since the mutant |                                        |
|     |                                              |      | build of sign-off leaves registers   |                                        |
|     |                                              |      | without names (run r19).             |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 33  | One clock gate on a 32-bit register breaks   | M    | One gate per eight flip-flops, each  | the electrical and slack checks of     |
|     | the fanout limit. The electrical check and   |      | new gate hung one level above the    | signoff/trg_top_holdoff.toml and       |
|     | the top's constraints hold every net, clocks |      | leaves so that gated and free        | scripts/check_clock_latency.tcl on the |
|     | included, to a fanout of 8, and release      |      | registers meet the same target, and  | ECO layout                             |
|     | 1.2's tree uses clusters of 8. One gate on   |      | new flip-flops without a gate hung   |                                        |
|     | 32 flip-flops fails, and a gate hung on a    |      | on leaves with room under the limit  |                                        |
|     | leaf buffer would clock its flip-flops a     |      | of 8 (block specification, section   |                                        |
|     | gate and a buffer late against the tree's    |      | 13.3).                               |                                        |
|     | target, with the top's hold slack at +0.052  |      |                                      |                                        |
|     | ns (run r18).                                |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+

4 Power and area recovery
=========================

The findings of the review of the power and area recovery of release 1.4
(block specification, section 15) are listed below, numbered on from
section 3 and judged in the same way. Release 1.4 folds the holdoff into
the RTL, so the counter bench of row 32 now runs in ``make counter_test``,
which ``make test`` and ``make signoff`` call, and the rows of section 3
that name the ECO's configuration are covered by the top's own
configuration from this release on.

+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| No. | Failing case                                 | Sev. | Fix                                  | Covered by                             |
+=====+==============================================+======+======================================+========================================+
| 34  | An early capture clock for the sample inputs | M    | No register is clocked early on      | the breakdown at the fast corner (run  |
|     | takes hold from the SRAM data pins. The      |      | purpose in this release, the tile's  | r22) and the hold classes of run r23;  |
|     | sample registers of each feeder drive the    |      | tree builder included, whose skew    | sign-off slack at the fast corner      |
|     | A_DIN pins of its upper SRAMs directly, with |      | bound is set to 0. The sample inputs |                                        |
|     | +0.11 ns of hold at the slow corner and      |      | are classified like every other      |                                        |
|     | +0.04 ns at the fast one under the 1.40 ns   |      | class.                               |                                        |
|     | advance. Clocked 0.4 ns early at the slow    |      |                                      |                                        |
|     | corner, they leave A_DIN at -0.07 ns and     |      |                                      |                                        |
|     | -0.02 ns, and the padding moves from 129     |      |                                      |                                        |
|     | input pins to about 256 pins a feeder.       |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 35  | The top's clock check did not measure the    | M    | The tile's budgets come from design  | scripts/check_clock_latency.tcl with   |
|     | top's registers at the tile ports (feeder    |      | values of the clock plan with margin | the bounds of                          |
|     | outputs, merge transport, broadcast source,  |      | (flow/common/clock_plan.tcl), the    | flow/common/clock_plan.tcl, which      |
|     | chain flops feeding tile 0, reset            |      | top's clock check measures those     | fails on the baseline top (its port    |
|     | synchronizer), which run r03 put 0.14 ns     |      | registers and takes every design     | registers 0.61 ns late, run r22); the  |
|     | early to 0.24 ns late against the tile mean. |      | value as its bound, and the tile's   | tile's abstract, which refused a tile  |
|     | A south budget from 0.003 + 0.088 ns plus    |      | abstract refuses port registers      | with port registers 0.125 ns from      |
|     | OCV misses that and pads up to 516 nets, and |      | outside the plan before it writes a  | their mean (run r22)                   |
|     | measured figures move by about 10 ps from    |      | view (block specification, section   |                                        |
|     | run to run.                                  |      | 8.3).                                |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 36  | Placement and global routing cannot judge    | M    | Setup and congestion are judged at   | runs r22 and r23: every class figure   |
|     | hold, area or power. The top repaired only   |      | placement and global routing, hold   | comes from layouts through the eco     |
|     | setup at placement, the clocks are ideal     |      | and area only through the post-route | stage, and power from a tile run in    |
|     | until the tree stands, the post-route hold   |      | hold stage, and power only with the  | the same build                         |
|     | stage added 863 of 4,132 hold buffers in run |      | tile's run in the same build.        |                                        |
|     | r17, and a top run alone counts the tiles at |      |                                      |                                        |
|     | 0 mW.                                        |      |                                      |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 37  | A 320 mW target is out of reach of the       | M    | The target is at most 323 mW, the    | the breakdown's power by group (run    |
|     | classes first named. It asks for 9.94 mW,    |      | clock network is a class of the      | r22) and the release run's power       |
|     | while the west-input delay cells return      |      | breakdown, and the breakdown         | figure                                 |
|     | about 0.2 mW and halving the top's hold      |      | estimates each class before changes  |                                        |
|     | cells 2 to 8 mW.                             |      | are made.                            |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
| 38  | Release 1.3 would fail its own sign-off at   | M    | The README says that release 1.3's   | none needed; the README states it      |
|     | its measured commit, because this release's  |      | layouts rebuild from its measured    |                                        |
|     | lock holds the counter bench at tb/, which   |      | commit and that its sign-off there   |                                        |
|     | release 1.3 keeps only inside its patch.     |      | compares the locked limits of its    |                                        |
|     |                                              |      | time.                                |                                        |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------------+
