.. ===========================================================================
.. r19-holdoff-eco.rst : trigger holdoff as a functional ECO on release 1.2
.. ===========================================================================

==========================================================
r19 Trigger holdoff: a functional ECO on release 1.2's top
==========================================================

This run built the holdoff ECO of release 1.3 (block specification,
section 13) and brought it to sign-off. Release 1.2's top was rebuilt from
the frozen files, byte for byte (final DEF ``8ab0699d``, GDS ``3b58a10d``),
and the ECO was grafted onto its final database in five saved stages. The
ECO layout is proved equal to the patched RTL, and its sign-off run passes.
Eight faults of the first attempts were found and mended on the way, as
below.

1 Faults and fixes
==================

**The counter missed setup by 2.4 ns.** The holdoff logic was first
synthesized alone at the real period. After the graft its 32-bit
down-counter had a borrow chain of 27 two-input gates, 8.4 ns from
``holdoff_count[1]`` to ``holdoff_count[31]``:

.. code-block:: text

   u_merge.holdoff_count[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)      3.88
   eco_holdoff_0277/Y (sg13g2_nor2_1)                           4.18
   ...
   eco_holdoff_0567/Y (sg13g2_o21ai_1)                         11.76
   u_merge.holdoff_count[31]$_DFF_PN0_/D                        slack -2.38

The ECO's cells stand in free sites among the top's cells, where wires run
longer than synthesis estimates. The logic is now synthesized for 4 ns. A
first try at 4 ns with 2 ns of input and output delay left a path from an
input to an output no time at all, so synthesis gave up on the clock and
still built a long chain (-0.45 ns after placement). With 1 ns at each side
synthesis met 4 ns by its own estimate, and setup repair closed the rest
(+0.48 ns at the slow corner on placement estimates).

**Setup repair moved a start cell.** The first sign-off frozen check failed
on placement: ``rebuffer7595 (was 1416.96 1485.54 MX, is 1417.44 1485.54
MX)``. The repair had taken the buffer out and put one back, one site away,
although every start cell was held. Repair now runs with the options that
forbid removing buffers, swapping pins, copying gates, rebuilding logic,
moving cells, placing again and changing the clock tree
(``tools/repair.tcl``), and every stage checks at its end that all 45,425
start cells stand where they stood.

**The equivalence check found unmatched registers.** The grafted flops had
the names that synthesis of the ECO logic gave them (``$_DFF_PN0_``), where
the patched copy's synthesis gives ``$_DFF_PP0_``, so the check could not
pair them. Each grafted flop now takes its full name from the patched
copy's netlist. The check then gave EQUIVALENT in 9 s.

**Two scan enable nets drove 9 pins.** The new flops' scan enables had been
joined to the scan enable net of the flop after which each group was
stitched, which already had 8 loads, and electrical repair left both nets
at 9, since their drivers were start cells and held. Each group's scan enables now hang on a buffer
of their own, fed from the nearest scan enable net with room, and the
floorplan check passes with a fanout of 8 at most.

**A cell and a net of one name.** The scan enable buffer and its net had
one name, which stopped the sign-off command's netlist reader
(``Cannot add cell `\eco_holdoff_scan_enable_0' because a signal with the
same name was already created``). Grafted cells and nets now take names of
their own.

**The counter bench could not build in the mutant run.** As an extra bench
of the ECO's configuration it failed the mutant check:

.. code-block:: text

   ERROR mutants      0 of 1 items passed
           error run: the bench does not build: %Error: ...trg_holdoff_counter_tb.sv:206:17:
           Can't find definition of 'u_merge' in dotted scope/variable: 'dut.u_merge'

The sign-off command's mutant build flattens the design and leaves its
registers without names, so no bench can force a register there. The bench
runs in ``make holdoff_test`` on the patched RTL instead, where it passes,
and it fails on a copy whose counter has no borrow into bit 20:

.. code-block:: text

   holdoff_counter: holdoff counter forced to 00100000: next 001fffff busy 1
   BENCH FAIL

**The new gates' flops missed the clock slew limit.** Hung one level above
the leaves, each new gate drove its eight flops itself. The sign-off clock
check failed at the typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 316.48 ps (at most 150), u_regs.u_file.holdoff[13]$_DFF_PP0_/CLK; 128 of 8294 pins over

Each gate now drives its flops through a buffer of the tree's leaf kind
(sg13g2_buf_4). The slew at those pins fell to 0.09 to 0.12 ns at the slow
corner.

**A new gate's enable missed setup.** With each gate and its buffer hung
two levels above the leaves, sign-off found the merge's new shadow gates
short on their enables, which come from the configuration registers in the
west column, 1.2 mm away, and register file hold short by 0.005 ns:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.055428 ns (at least 0), u_control.bcast_cfg_addr[6]$_DFF_PP0_/Q
        to u_merge.u_config.g_holdoff[3].u_gate_holdoff.u_cell/GATE; 4 of 20130 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.004604 ns (at least 0), u_regs.u_file.copy_wdata[24]$_DFF_P_/Q
        to u_regs.u_file.holdoff[24]$_DFF_PP0_/D; 1 of 20064 endpoints miss

The start gates beside them take the same enables at a later clock, at the
end of their delay branches. Hung on those gates' own clock nets, the new
gates slowed them and cut hold into their registers to 0.01 ns, on nets
that the ECO may not repair. Each new gate now takes its clock through its
own copy of the nearest start gate's last delay buffer, fed from the same
net, with at most two copies on one net, and hold after routing is
repaired with 0.08 ns in hand instead of 0.05 ns. Sign-off then gave
setup +0.164 ns and hold +0.044 ns.

2 Results
=========

The ECO's figures are listed below, from the flow's reports unless marked
as sign-off's.

=================================== ==========================================
Item                                ECO layout
=================================== ==========================================
Holdoff logic                       410 cells: 134 flops, 16 clock gates,
                                    245 logic cells, 15 buffers
Cells added in all                  693, none removed, moved or resized
                                    (sign-off frozen check)
Nets routed again                   1,521 by sign-off's count, 878 of them
                                    touched by the ECO, 158 of those with
                                    wires before
Placed utilization                  61.63%, release 1.2's 61.43% with
                                    13,929 um2 added
Chains 0 to 3                       7,152, 7,184, 7,148 and 194 flops
Setup, slow corner                  +0.164 ns (sign-off), +0.504 ns (flow)
Hold, fast corner                   +0.044 ns (sign-off), +0.101 ns (flow)
Equivalence with the patched RTL    EQUIVALENT, register by register
Scan shift, every chain             PASS
Floorplan and scan targets          0 of 6 checks failed
Tile models against flat timing     within 9 ps at every corner
Root to tile port registers         2.426 ns, skew 0.088 ns (as r18)
Outline and channels                6.919 mm2, 19.84 um
=================================== ==========================================

3 Not run or open
=================

A memory test started within a holdoff has no bench case, since it needs a
test of about 7,800 cycles in single mode after a trigger. The counter bench
runs on the RTL only, not on the synthesized or ECO netlists, where the
registers it forces have other names.
