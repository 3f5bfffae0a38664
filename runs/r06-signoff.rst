.. ===========================================================================
.. r06-signoff.rst : whole sign-off runs of both levels
.. ===========================================================================

================================
r06 Whole sign-off runs
================================

Each level had a whole run of the sign-off command on its routed layout,
one at a time, with ``--record`` (``signoff run signoff/<level>.toml --out
build/signoff/<level> --record``).

1 Tile
======

The first whole run of the tile failed gatesim and mutants on one bench
case whose sample file had outgrown the bench's array while the cases were
being regenerated; the files were regenerated from the final generator and
committed together. The second run passed every check:

.. code-block:: text

   PASS  equiv        5 of 5 items passed
   PASS  lvs          8 of 8 items passed
   PASS  rtl          5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=21586 die_area_um2=6.4683e+05 power_mw=39.927
            setup_slack_ns=0.048405 hold_slack_ns=0.069984
   SIGNOFF PASS trg_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

2 Top
=====

The first whole run of the top passed 28 checks, among them equiv, rtl,
gatesim, lvs, drc (main rules), power, ir, slack and mutants:

.. code-block:: text

   FAIL  crossings    3 of 5 items passed, 101 s
         fail unlisted/func: 43 crossings with no [[crossing]] entry: scan_in[1] (asynchronous)
         to u_tile0.scan_in[1] (clk_acq), u_regs.u_host.host_addr[7] (clk_reg) to
         u_regs.u_file.copy_addr[7] (clk_acq), ...
   PASS  ir           2 of 2 items passed, 398 s
   PASS  lvs          12 of 12 items passed, 541 s
   PASS  gatesim      24 of 24 items passed, 737 s
   PASS  drc          3 of 3 items passed, 758 s
   PASS  mutants      2 of 2 items passed, 1336 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail trg_tile: build/signoff/trg_tile/report.json says FAIL
   figures: die_area_um2=7.4742e+06 power_mw=337.33 setup_slack_ns=0.369978
            hold_slack_ns=0.043502 ir_drop_pct=0.233
   SIGNOFF FAIL trg_top (not signed off): 28 passed; failed: crossings, levels

The crossing entries had named the register handshake's data holds by the
wrong registers (the copies in ``clk_acq`` are fed from ``host_addr``,
``host_we`` and ``host_wdata``), and ``scan_in`` is an asynchronous input in
the functional mode, where the constraints cut its setup. With the holds
named and ``scan_in`` listed as static, ``--only crossings`` passed 6 of 6.
The levels check failed only because the tile's run of that moment had
failed; it passes once the tile's passing run stands.

The second whole run of the top, after the tile's passing run, passed every
check:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  slack        42 of 42 items passed, 203 s
   PASS  rtl          6 of 6 items passed, 745 s
   PASS  drc          3 of 3 items passed, 765 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  lvs          12 of 12 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1479 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS trg_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks then passed on the same layouts (``make
own_checks``): flat timing at the slow, typical and fast corners with the
tile models within 28 ps (setup) and 91 ps (hold) of it, clock latency
(tile port registers 2.256 ns from the root with 0.064 ns of skew at the
slow corner), the IR split (0.371% on VDD and 0.400% on VSS over both
levels), the outline (6.978 mm2, channels 19.84 um) and the trigger latency
(20 cycles).

The DRC deck ran without the extra rules at the top, which the
configuration prints on every run; density was not checked at either level,
and the GDS has no metal fill.
