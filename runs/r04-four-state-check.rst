.. ===========================================================================
.. r04-four-state-check.rst : unknown outputs after reset
.. ===========================================================================

=====================================
r04 Four-state check of the outputs
=====================================

``make xcheck`` runs ``tb/trg_xcheck_tb.sv`` on the whole top in the
four-state simulator. Every flip-flop starts unknown, the samples are
unknown on every cycle whose valid bit is low, and the bench reads STATUS,
TIMEBASE, LOG_COUNT and two shadow registers straight after reset, then
configures every source on every channel, arms the engine and runs
sustained traffic. No ``trig_``, ``reg_`` or ``scan_`` output may be unknown
from the first ``clk_reg`` edge after reset.

============================================= =========================
Input                                         Result
============================================= =========================
RTL as committed                              XCHECK PASS, exit 0
Merge armed flag without its reset (a copy)   2 unknown ``reg_rdata``, exit 1
============================================= =========================

Two other faults were tried first and did not show: a feeder valid file
without reset and a tile compare without its valid gate. The feeder clears
every word that is not valid before it leaves, and the valid file is
refilled within 128 cycles, so neither reaches an output; the check was
then extended with the register reads straight after reset, which found
the unreset flag.
