.. ===========================================================================
.. r17-west-column-fence.rst : top timing closed by lifting the column fence
.. ===========================================================================

===================================================
r17 Top closure: the west column's fence is lifted
===================================================

Run r16 left the top with the memory test missing sign-off setup by
0.641 ns and hold by 0.128 ns at the control's broadcast registers, with
misses of recovery, clock skew, clock slew, scan enable slew, capacitance
and a port buffer around the west column. This run found the common cause,
and with the fix the top meets every one of those checks.

1 Cause
=======

The r16 setup path runs from ``u_control.bcast_cfg_data[0]`` to tile 0's
``bcast_in_cfg_data[0]``. Its launch clock passes the control's clock gate
and then a buffer at (266, 752), feeder 0's strip, and a leaf buffer at
(144, 1459), above the tile row, before it reaches registers at x 40 to 121
and y 805 to 1,340 in the column:

.. code-block:: text

   clkbuf_1_0__f__02187_/X   515.6 fF   0.161 ns   4.171 ns
   clkbuf_leaf_4__02187_/X    86.9 fF   1.089 ns   5.260 ns
   u_control.bcast_cfg_data[0]/CLK                 5.283 ns

Every buffer of that tree was outside the placement region that holds the
control and the register file. A session that stopped right after the tree
builder showed the same places, so the tree builder itself, and not the
later legalization, kept them out. With the group and region removed before
the tree was built, the same script put all six leaf buffers inside the
column, at x 62 to 129 and y 866 to 1,323, among their registers.

The legalizer does the same to every cell that is not a member: the output
buffer of ``scan_out[3]``, whose pin is at (0, 949), stood at (308, 760) and
drove 472 fF. The other misses of r16 (recovery, scan enable slew, clock
skew and slew) lay on nets of the column's units whose buffers stood
outside it in the same way. The missing port buffer on ``rst_reg_n`` had another
cause: setup repair at placement rebuffered the port's own net and removed
it.

2 Fix
=====

Three changes were made to the top's flow, all in one run:

- The region and its group are removed right after global placement, so
  the two units keep their global places, and every later buffer stands
  where its loads are.
- Every port's own net, other than the clock ports, is marked untouchable
  for repair after the port buffers are inserted.
- Electrical repair runs once more on the global route's parasitics with
  15% of the capacitance and slew limits in hand, for the factor of 1.12 on
  capacitance between the flow's extraction and sign-off's.

3 Results
=========

The top's flow ran from placement to the final layout in 4.5 minutes on
4 threads, against about 10 minutes for r16. The sign-off figures come from
``signoff run signoff/trg_top.toml --only
slack,electrical,clocks,routing,placement`` on this layout. Every check that
ran passed, apart from the pending rows, which no longer matched a miss and
were removed.

.. code-block:: text

   FAIL  slack        42 of 46 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   FAIL  clocks       16 of 18 items passed
           fail pending/port_skew/*: nothing fails under the pending row ...: remove the row
   figures: ... setup_slack_ns=0.56054 hold_slack_ns=0.051922

The table below compares the two runs. Slack, slew, capacitance and clocks
come from sign-off; the rest comes from the flow.

=================================== ================== ==================
Figure                              r16                r17
=================================== ================== ==================
Setup, slow corner                  -0.641 ns (60)     +0.561 ns
Hold, fast corner                   -0.128 ns (38)     +0.052 ns
Recovery, slow corner               -0.063 ns (3)      met
Slew over the limit, slow corner    82 pins            0
Capacitance over the limit          2 pins             0
Port buffers                        rst_reg_n missing  all ports
Port registers over 0.5 ns skew     21 of 579          0
Clock pins over 150 ps slew         6                  0
Global-route overflow               635 edges          11 edges, 11 tracks
Detailed-route violations           0                  0
Hold buffers (tree, route, ECO)     1,591, 2,449, 507  1,543, 1,726, 863
Hold buffers in all                 4,547              4,132
Placed utilization                  61.37%             61.43%
Cell area after routing             875,448 um2        868,134 um2
=================================== ================== ==================

The worst setup path is now inside feeder 3 (``deskew_line[0][4]`` to
``hi_address[5]``), at +0.561 ns. Before hold repair, 29 BIST inputs missed
hold at the fast corner and 1 at the slow one, against 130 and 68 of the
functional A_DIN pins, and 36 BIST input bits carry a hold buffer after
repair (32 in r16). Global routing leaves 11 gcell edges one track over the
adjusted capacity, all with free tracks, at the south end of the west
column and along its east edge, and detailed routing closed them. That row
stays in ``signoff/pending``.

The own checks passed on this layout: floorplan (6 of 6, 61.43% at
placement), equivalence of the routed netlist, the scan shift through all
four chains (7,117, 7,117, 7,116 and 194 flops), flat timing against the
tile's views at every corner, clock latency and the outline.

4 Power of the memory macros
============================

Run r16 found the SRAMs' power 150 mW below release 1.1's and could not say
why. The per-instance power of the 18 macros is the same in both runs (5.9
to 6.3 mW for each 64x64 macro, 98.1 mW in all). The difference is the four
tiles. A whole sign-off run of both levels in one folder counts each tile
at its own sign-off power (37.45 mW in release 1.1), and counts it with the
macros, so release 1.1's 247.9 mW of macro power was 98.1 mW of SRAMs and
149.8 mW of tiles. The r16 runs of the top alone had no tile run in their
folder and counted the tiles at 0. The memory test did not change the
SRAMs' power.

5 Not checked here
==================

The bench, mutants, DRC, LVS, IR drop and power were not run on this layout
in this run. They are part of the release run that follows.
