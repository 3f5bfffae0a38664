.. ===========================================================================
.. README.rst : table of the runs that decided something
.. ===========================================================================

============
Run records
============

Each run that decided something has a short record beside this table. The
table gives the stage reached and the main figures, setup slack at the slow
corner and hold slack at the fast corner in the functional mode, from the
flow's stage summaries unless the record says otherwise. Overflow is global
routing's count of gcell edges over capacity before detailed routing.

====== ======== ===== ============ ======= ====== ========== ============= ===== ============== ===================================
Run    Level    N     Stage        WNS ns  TNS    Hold ns    Overflow      DRC   Cell area um2  Outcome
====== ======== ===== ============ ======= ====== ========== ============= ===== ============== ===================================
r01    both     3..8  synthesis    n/a     n/a    n/a        n/a           n/a   see record     N = 8 (111,362 cells in all)
r02    trg_tile 6     route        +0.027  0      +0.059     0             0     409,300        routed, chosen N not yet set
r02    trg_tile 8     route        +0.025  0      +0.057     1 gcell       0     452,945        27 sign-off checks pass, sdc fixed
r03    trg_top  8     cts          +0.446  0      +0.044     2,691 edges   n/a   789,921        placed and clocked, channels 20.32
r04    trg_top  8     RTL          n/a     n/a    n/a        n/a           n/a   n/a            four-state check passes, bad input fails
r05    trg_top  8     route        +0.504  0      +0.043     8 edges       0     819,276        routed, GDS merged, channels 19.84
r06    trg_tile 8     sign-off     +0.048  0      +0.070     1 gcell       0     452,945        SIGNOFF PASS, 28 checks
r06    trg_top  8     sign-off     +0.370  0      +0.044     8 edges       0     819,280        SIGNOFF PASS, 30 checks
r07    both     8     RTL          n/a     n/a    n/a        n/a           n/a   n/a            coverage and mutants at the bars
r08    both     6, 7  place        n/a     n/a    n/a        0             n/a   399,444        N = 6: tile 67.12%, top 61.59%
r09    trg_top  6     route        +0.223  0      +0.092     1 to 20 edges 0     824,365        2 um straps, 140 um west column
r10    both     6     sign-off     +0.860  0      +0.039     1 edge        0     824,365        layout checks pass; models 106 ps
r11    both     6     RTL          n/a     n/a    n/a        n/a           n/a   n/a            bars met on three draws, two RTL faults
r12    trg_tile 6     sign-off     +0.076  0      +0.046     0             0     412,453        SIGNOFF PASS, 28 checks, release
r12    trg_top  6     sign-off     +0.594  0      +0.064     2 edges       0     821,241        SIGNOFF PASS, 30 checks, release
r13    trg_top  6     finish       +0.784  0      +0.096     2 edges       0     821,241        tile models within 10 ps of flat
r14    both     6     RTL          n/a     n/a    n/a        n/a           n/a   n/a            scan mode tests; CI 22.3 min alone
r15    trg_tile 6     sign-off     +0.076  0      +0.046     0             0     412,453        SIGNOFF PASS, 28 checks, release 1.1
r15    trg_top  6     sign-off     +0.594  0      +0.064     2 edges       0     821,241        SIGNOFF PASS, 30 checks, signed off
r16    trg_top  6     layout       -0.641  -15.06 -0.128     635 edges     0     875,448        memory test; sign-off timing missed
r17    trg_top  6     layout       +0.561  0      +0.052     11 edges      0     868,134        column fence lifted; sign-off met
r18    trg_tile 6     sign-off     +0.076  0      +0.046     0             0     412,453        SIGNOFF PASS, 28 checks, release 1.2
r18    trg_top  6     sign-off     +0.561  0      +0.052     11 edges      0     868,134        SIGNOFF PASS, 30 checks, signed off
r19    trg_top  6     ECO layout   +0.164  0      +0.044     n/a           0     882,063        holdoff ECO: 693 cells added, 0 moved
r20    trg_top  6     ECO sign-off +0.164  0      +0.044     n/a           0     882,063        release 1.3, see record
r21    trg_top  6     ECO layout   +0.164  0      +0.044     n/a           0     882,063        CI race on the patched copy fixed
r22    trg_tile 6     sign-off     +0.076  0      +0.046     0             0     412,453        holdoff folded; baseline, breakdown
r22    trg_top  6     sign-off     +0.280  0      +0.043     4 edges       0     888,031        baseline at release 1.3's settings
r23    trg_tile 6     sign-off     +0.162  0      +0.065     0             0     399,230        budgets, tree, fit: 457 hold cells
r23    trg_top  6     sign-off     +0.834  0      +0.075     37 edges      0     875,300        ties, fit, taps: 328.2 mW, misses open
r24    trg_tile 6     sign-off     +0.162  0      +0.065     0             0     399,228        SIGNOFF PASS, 28 checks, release 1.4
r24    trg_top  6     sign-off     +0.834  0      +0.075     37 edges      0     875,306        SIGNOFF OPEN (goals), not signed off
====== ======== ===== ============ ======= ====== ========== ============= ===== ============== ===================================

The r06, r16, r17, r19 to r24 rows give the sign-off command's own slack after its extraction.
The ECO routes only the nets that it touches, so global routing's overflow
of the whole top does not apply to its rows.
Sign-off figures that the record check holds are in ``signoff.csv``, which
the sign-off command writes with ``--record``.
