.. ===========================================================================
.. r02-tile-route.rst : the tile through routing and a whole sign-off run
.. ===========================================================================

==============================================
r02 Tile through routing and sign-off at N = 8
==============================================

The tile ran from synthesis to GDS with ``make synth floorplan place cts
route finish abstract LEVEL=trg_tile`` (1 min 37 s on 4 threads), first at
N = 6 and then at N = 8. The figures per stage are from
``build/trg_tile/reports/<stage>_summary.rpt`` (setup at the slow corner,
hold at the fast corner, functional mode).

===== ======== ======= ============ ========= ========= ======== =========
N     Stage    Cells   Utilization  WNS (ns)  TNS (ns)  Hold     Overflow
===== ======== ======= ============ ========= ========= ======== =========
6     place    23,291  69.9%        +0.183    0         +0.021   0
6     route    24,104  71.7%        +0.027    0         +0.059   0
8     place    26,089  69.9%        +0.151    0         +0.021   0
8     route    26,925  71.6%        +0.025    0         +0.057   1 gcell
===== ======== ======= ============ ========= ========= ======== =========

A whole sign-off run on the N = 8 layout (``signoff run
signoff/trg_tile.toml``) passed 27 checks, among them bench, gatesim,
coverage, mutants, equiv, rtl, crossings, routing, antenna, drc, lvs,
slack, clocks, electrical, power and ir. Two failed:

.. code-block:: text

   FAIL  sdc          16 of 20 items passed, 647 s
         fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns
         fail input_delay/shift: bcast_in_cfg_addr[0], ... and 93 more: no [[timing.port]] gives input_ns
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for trg_tile: run once with --record, and commit it
   figures: setup_slack_ns=0.048405 hold_slack_ns=0.069984 power_mw=39.927 die_area_um2=6.4683e+05

The port budgets named the functional mode only and left out the scan
ports. With entries for both modes and the scan ports, ``--only sdc``
passed 20 of 20. The record is written by the next whole run with
``--record``.

The one gcell over capacity at global routing (19 tracks against 17, at
705.6, 259.2 um) was left to the detailed router, which finished with no
violation. Density was not checked by the DRC deck.
