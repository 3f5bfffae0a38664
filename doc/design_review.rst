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
specification. Severity is high (H) or medium (M), as judged when each fault
was found. Where a fault needs a change to the interface specification, the
fix says so and stays open. The tests and runs named in the last column
exist and pass on the frozen RTL and the routed layouts (runs r02 to r06),
except where the column says otherwise. That each bench run holds the row's
exact case was not checked row by row.

+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| No. | Failing case                                 | Sev. | Fix                                  | Covered by                       |
+=====+==============================================+======+======================================+==================================+
| 1   | The feeder served one parity of deskew only. | H    | A 128-bit register holds the high    | test=deskew (ramp at             |
|     | Reads on odd edges, captured two edges       |      | half one cycle longer and the output | deskew 0, 1, 126 and 127), RTL   |
|     | later, changed the capture register only on  |      | multiplexer chooses by the parity of | assertion on the feeder's SRAM   |
|     | odd edges, so at a deskew one larger the     |      | L + D. L = 7 is odd, and ``A_REN``   | read path                        |
|     | output ran s, s+3, s+2, s+5, and a ramp 0,   |      | is low on write cycles.              |                                  |
|     | 10, 20, 30 left as 0, 30, 20, 50 with a      |      |                                      |                                  |
|     | false crossing.                              |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 2   | Two rules for S disagreed after a gap. With  | H    | S is loaded from the first sample at | test=gaps,                       |
|     | lower 10 and upper 50, cycle 100 all 0,      |      | a restart and changes only at        | test=reset_acq, ``trg_tile_tb``  |
|     | cycle 101 not valid and cycle 102 all 100,   |      | crossings after that. A restart      | runs                             |
|     | the sample rule raised S with no crossing to |      | reports no edge, drops measurements  |                                  |
|     | time it, while the crossing rule kept S at 0 |      | and is sent north on                 |                                  |
|     | for a whole cycle above upper.               |      | ``xing_restart``.                    |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 3   | The merge armed at a different cycle from    | H    | Each tile carries its aligned        | test=arm (re-arm with            |
|     | the tiles. It took the arm from the          |      | command marks north on ``xing_cmd``, | events in flight, single and     |
|     | configuration bus about 15 cycles ahead of   |      | and the merge acts on tile 0's       | continuous mode)                 |
|     | the data, so a pattern from t-40 to t-17     |      | marks. The rule for an arm and a     |                                  |
|     | triggered after an arm at t, and a stale     |      | trigger in one cycle is row 16.      |                                  |
|     | event used up a single-mode arm.             |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 4   | A change of S after lane 15 landed in the    | M    | ``xing_state[l]`` and                | test=pattern,                    |
|     | next bundle. With ``xing_state`` as S after  |      | ``xing_frac[l]`` describe interval   | ``trg_tile_tb`` runs             |
|     | each sample, a pattern from (c, 14, 20) to   |      | l, so bit 15 uses x(c+1, 0).         |                                  |
|     | (c, 15, 16), 28 units against a maximum of   |      |                                      |                                  |
|     | 30, was measured as 44 and missed.           |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 5   | A reset of one domain faked or repeated a    | H    | Address, data and read-data holds    | test=reset_reg,                  |
|     | transfer. ``rst_acq_n`` falling between the  |      | have no reset, and ``clk_acq``       | test=reset_acq (each side in     |
|     | two ``clk_reg`` stages of the acknowledge    |      | copies them where its synchronized   | each handshake phase, an access  |
|     | still acknowledged a write that the reset    |      | request rises. The other domain's    | in the first cycle after each    |
|     | undid, and ``rst_reg_n`` falling after the   |      | reset reaches the handshake as in    | reset)                           |
|     | request reached ``clk_acq`` wrote cleared    |      | row 15.                              |                                  |
|     | address and data (0 to address 0).           |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 6   | The reset synchronizers on the scan chains   | H    | The reset synchronizer passes its    | scan shift simulation            |
|     | reset their domain during shift. A 0 shifted |      | port through while ``scan_mode`` is  | through every chain              |
|     | into the second stage cleared every chain,   |      | 1, and the shift constraints hold    |                                  |
|     | tiles included.                              |      | the resets inactive.                 |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 7   | A deskew change joined unrelated samples or  | M    | The new deskew takes effect by APPLY | test=deskew (changes             |
|     | repeated a span. From 100 to 20 it joined    |      | on a target cycle. The feeder blanks | both ways under a sustained      |
|     | s(t-L-100) to s(t+1-L-20) with valid high    |      | the seam, or the repeated span when  | signal)                          |
|     | and interpolated across the seam. From 20 to |      | the delay grows, through a count     |                                  |
|     | 100 it processed 80 cycles twice and logged  |      | that adds up close changes, and      |                                  |
|     | their triggers again.                        |      | every channel restarts.              |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 8   | A threshold write landed between compare and | M    | Tile settings are shadowed and       | test=config_flight,              |
|     | interpolate. Upper 10 to 40 with x(k) = 5    |      | applied on a command cycle, and the  | test=runt_width                  |
|     | and x(k+1) = 20 in flight was flagged with   |      | applied values travel with the       |                                  |
|     | 10 and divided with 40 (a = 71, d = 15), and |      | samples.                             |                                  |
|     | the divider returned 31, a fraction no model |      |                                      |                                  |
|     | gives.                                       |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 9   | A read of the record being written was torn. | M    | ``clk_reg`` keeps a copy of the      | test=log (reads at the           |
|     | With the count at 5, a poll of index 5 met   |      | count that lags but never leads, and | count, a clear while triggers    |
|     | the write of the sixth trigger on the        |      | a read at or above it returns 0      | arrive)                          |
|     | two-port macro, which has no collision       |      | without enabling port B.             |                                  |
|     | handling, so the two words came from         |      |                                      |                                  |
|     | different triggers.                          |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 10  | Five division steps did not fit two stages.  | H    | Three interpolate stages (2 + 2 + 1  | placed slow-corner               |
|     | One step costs about 2.46 ns at the slow     |      | bits), with a and d formed in the    | timing of the tile               |
|     | corner with OCV, so five need 12.3 ns        |      | compare stage. The latency is 20 of  |                                  |
|     | against 11.6 ns in two stages, and the       |      | 21.                                  |                                  |
|     | operands had no stage.                       |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 11  | The skew budget was not split between the    | H    | The split of section 8.2 of the      | flat-timing and                  |
|     | levels. Tile 2's pin at 1.9 ns and tile 3's  |      | block specification, and boundary    | clock-latency scripts at both    |
|     | at 2.4 ns put the broadcast launch at 4.0 ns |      | budgets that add 5% OCV on the       | corners                          |
|     | and its capture at 5.1 ns, 1.1 ns apart, and |      | unshared clock path.                 |                                  |
|     | OCV on the unshared path adds about 0.5 ns   |      |                                      |                                  |
|     | at the slow corner.                          |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 12  | The tile was too small for its registers.    | H    | The tile is 920 x 640 um and is      | utilization check                |
|     | 900 x 560 um at 68% gives 15.6 um2 a cell,   |      | resized from the first synthesis.    | (``scripts/check_floorplan.py``) |
|     | and 2,300 to 3,000 scan flip-flops at 63.5   |      |                                      | after the first placement        |
|     | um2 take half of it, leaving 10 um2 for each |      |                                      |                                  |
|     | other cell against about 11 um2 in placed    |      |                                      |                                  |
|     | SG13G2 datapaths.                            |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 13  | The top outline gave 75% utilization, not    | H    | Utilization counts cells, SRAMs and  | utilization check                |
|     | 62%. The four tiles and 18 SRAMs alone (3.02 |      | tiles over the core, and the core is | (``scripts/check_floorplan.py``) |
|     | mm2) were 67% of the 4.48 mm2 outline.       |      | sized as their sum over 0.62, about  | after the first placement        |
|     |                                              |      | 6.1 mm2 in a 6.21 mm2 L with a 300   |                                  |
|     |                                              |      | um north band at first. The          |                                  |
|     |                                              |      | floorplan script applies the rule to |                                  |
|     |                                              |      | the synthesized areas.               |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 14  | SRAM input hold was not budgeted. The 64 x   | M    | The SRAM clock pins are tapped about | hold at the fast and             |
|     | 64 macro needs 0.84 to 1.0 ns on ``A_DIN``   |      | 0.7 ns ahead of the feeder           | slow corners after clock tree    |
|     | and 0.7 to 0.85 ns on ``A_ADDR`` at the slow |      | registers. The feeder estimate is    | synthesis                        |
|     | corner against a clock-to-output of 0.27 to  |      | 1,700 cells.                         |                                  |
|     | 0.39 ns, which would take about 2,200 delay  |      |                                      |                                  |
|     | cells.                                       |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 15  | The other domain's reset cleared handshake   | H    | Each domain sees the other's reset   | test=reset_reg,                  |
|     | flip-flops asynchronously while running      |      | through a reset synchronizer and a   | test=reset_acq                   |
|     | logic sampled them. A clear landing on the   |      | two-stage synchronizer, uses it only |                                  |
|     | ``clk_acq`` edge that copies a write could   |      | as a synchronous clear of its own    |                                  |
|     | apply part of it, and a clear of the         |      | side, and starts no transfer until   |                                  |
|     | acknowledge copy as the requester sampled it |      | the clear has happened.              |                                  |
|     | could leave the requester waiting.           |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 16  | Single mode issued two triggers for one arm. | H    | The arm is applied at the start of   | test=arm                         |
|     | An arm in the same cycle as a trigger won,   |      | cycle A, before that cycle's events, |                                  |
|     | so the engine stayed armed after that        |      | so a trigger in A disarms. One arm   |                                  |
|     | trigger and the next event triggered again.  |      | gives one trigger.                   |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 17  | The merge could not tell a loaded state from | M    | The tile sends ``xing_state_prev``   | test=pattern                     |
|     | a crossing in interval 0 after a restart. A  |      | (S before interval 0). A pattern     |                                  |
|     | channel loaded with S = 1 looked like a rise |      | already true at a restart is not     |                                  |
|     | at lane 0 and started a pattern measurement  |      | measured until it has been false and |                                  |
|     | with no real start.                          |      | rises again.                         |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 18  | A change of the pattern table while armed    | M    | Merge settings are applied on the    | test=pattern                     |
|     | had no defined effect. A write during a      |      | APPLY cycle carried with the         |                                  |
|     | pattern-true interval ended or began it      |      | samples, and the APPLY drops the     |                                  |
|     | under a table that its start never saw.      |      | pattern measurement.                 |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 19  | The host rule of 64 cycles counts from the   | M    | The interface specification now asks | not covered by a test: the bench |
|     | ``TIMEBASE_LO`` read, but the 32-cycle rule  |      | for 256 cycles from the TIMEBASE_LO  | always keeps the margin          |
|     | counts from the CMD write. The handshake     |      | read, which covers both handshake    |                                  |
|     | alone takes 20 to 30 cycles between the two. |      | directions and the 32-cycle commit   |                                  |
|     | A host that reads 1,000, spends three more   |      | lead, and states the 65,536-cycle    |                                  |
|     | ``clk_reg`` cycles and writes T = 1,064      |      | wait for a missed target.            |                                  |
|     | lands the write near 1,039, under 32 cycles  |      |                                      |                                  |
|     | ahead, so the command waits 65,536 cycles    |      |                                      |                                  |
|     | (437 us) with pending at 1. A target already |      |                                      |                                  |
|     | passed waits the same way.                   |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 20  | A CMD write cannot replace a command whose   | H    | Fixed in the interface specification | not covered by a test yet        |
|     | marks are already out. With an APPLY pending |      | (section 7.2): a command is          |                                  |
|     | for cycle c, a STOP write that reaches       |      | committed 32 cycles before its cycle |                                  |
|     | ``clk_acq`` at edge c-2 replaces it as the   |      | and then takes effect whatever is    |                                  |
|     | interface specification words it, but tile 0 |      | written later; only an uncommitted   |                                  |
|     | sampled the APPLY mark at edge c-3, so the   |      | command is replaced.                 |                                  |
|     | APPLY can only take effect in full or in     |      |                                      |                                  |
|     | part.                                        |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 21  | Two CMD writes in a row drop the first. A    | M    | None in the block, since the         | test=arm                         |
|     | host that writes APPLY for T and then ARM    |      | replacement is as specified. The     |                                  |
|     | for T + 100 at once arms the engine with the |      | software sequence sets APPLY and ARM |                                  |
|     | old settings, and pending shows only the     |      | in one write, or waits for           |                                  |
|     | ARM.                                         |      | pending = 0 between commands.        |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 22  | The merge acts on tile 0's marks about 14    | M    | The merge's copy of the              | test=config_flight               |
|     | edges after the tiles. If it copied its      |      | configuration writes is delayed by   |                                  |
|     | shadows when the mark arrived, a             |      | as many edges as tile 0's marks take |                                  |
|     | ``PATTERN_TABLE`` write reaching the         |      | to reach it (block specification,    |                                  |
|     | register file at edge c + 5 would be applied |      | section 3). Shadow writes between    |                                  |
|     | by an APPLY of cycle c, which the tiles,     |      | the CMD write and its cycle stay     |                                  |
|     | copying at c, exclude.                       |      | free, one register at a time.        |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 23  | The merge lost a command when tile 0's word  | H    | The bundle of a cycle without        | test=arm (channel 0 not          |
|     | was not valid. With channel 0 switched off   |      | samples carries ``xing_cycle`` and   | valid), test=deskew              |
|     | (``smp_ch0_valid`` low), or blanked after an |      | ``xing_cmd``, and an arm mark on it  |                                  |
|     | APPLY that raises its deskew, an ARM on a    |      | still drops measurements (interface  |                                  |
|     | blank cycle of channel 0 armed tiles 1 to 3  |      | specification, section 3).           |                                  |
|     | but not the merge when tile 0 cleared        |      |                                      |                                  |
|     | ``xing_cmd`` with ``xing_valid`` low.        |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 24  | A blanked channel's held state enters the    | M    | None in the block, since S is kept   | test=deskew                      |
|     | pattern. An APPLY that raises DESKEW of      |      | through cycles that are not valid.   |                                  |
|     | channel 2 from 0 to 100 in continuous mode   |      | The software sequence stops the      |                                  |
|     | blanks cycles c to c + 99, and S2 keeps the  |      | engine with the APPLY and arms it at |                                  |
|     | value of the old alignment. With the table   |      | least 128 cycles later. A rule that  |                                  |
|     | true for S2 = 1 and S0 = 1, a qualifying S0  |      | blocks pattern events until every    |                                  |
|     | pulse at c + 10 triggers on an S2 about 100  |      | channel has restarted is open.       |                                  |
|     | cycles away from channel 0.                  |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 25  | A CMD write with none of APPLY, ARM and STOP | M    | Fixed in the interface specification | not covered by a test yet        |
|     | is undefined. A host that writes             |      | (section 7.2): a CMD write with no   |                                  |
|     | ``0x0000_1234`` to cancel a pending ARM      |      | command bit cancels an uncommitted   |                                  |
|     | cannot tell whether the ARM is cancelled or  |      | command and clears pending.          |                                  |
|     | whether pending stays 1 until cycle 0x1234,  |      |                                      |                                  |
|     | and the RTL and the model can differ.        |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+
| 26  | The plan let a tile port register exceed the | M    | The port-register mean is at most    | flat-timing and                  |
|     | tile's insertion limit. Its port-register    |      | 2.5 ns from the pin (block           | clock-latency scripts at both    |
|     | mean could be 2.7 ns from the pin with       |      | specification, section 8.2).         | corners                          |
|     | registers 0.2 ns above it, so 2.9 ns, and    |      |                                      |                                  |
|     | with the pin at 2.4 ns, 5.3 ns from the      |      |                                      |                                  |
|     | root, over 2.7 ns and 5.1 ns.                |      |                                      |                                  |
+-----+----------------------------------------------+------+--------------------------------------+----------------------------------+

