.. ===========================================================================
.. r07-mutants.rst : coverage and mutants of the benches
.. ===========================================================================

===============================
r07 Coverage and mutants
===============================

The first draw of mutants (``signoff run ... --only coverage,mutants``)
caught 24 of 30 at the top, under the bar of 26, and left the tile's branch
coverage at 89.9%, since the reset branches of registers behind clock gates
never ran. The benches then gained cases written from the interface rules:
shadow writes taken just after a command's cycle, read-back of every shadow
after each single-domain reset, valid gaps through every entry of the
feeders' valid files, log reads in varied orders, fraction and lane sweeps on
every channel, and in the tile bench a real falling edge of the reset and a
reset in mid-run. The committed benches give, on the default draw:

====== ========= ========== ============== ================== ==============
Level  Lines     Branches   Mutants, all   Mutants, control   Bench time
====== ========= ========== ============== ================== ==============
top    99.69%    98.56%     26 of 30       18 of 20           2.9 s
tile   100%      100%       27 of 30       18 of 20           0.33 s
====== ========= ========== ============== ================== ==============

Other draws were tried as a review: ``--seed 2`` gave 26 of 30 at the top
(22 before the new cases) and 28 at the tile; ``--seed 3`` gave 25 of 30 at
the top, under the bar, and 30 at the tile. The top's margin on the default
draw is therefore none, and a further set of pattern-duration cases, which
caught 28 of 30 on seed 3 in a trial, was not committed.

The survivors that remain, and why no test written from the specification
reaches them:

- the merge's shadow-write hold shortened by 4 edges: it shows only for a
  write taken exactly one edge after the command's cycle, and the handshake
  latency is not specified, so a bench cannot aim at that edge;
- the ``clk_acq`` side's view of the ``clk_reg`` reset (one stage without
  reset, one stuck at 1): the difference is a one-edge internal pulse while
  ``clk_reg`` is in reset, which the host side's own clear hides;
- a clock gate's test enable stuck at 0: it shows only with ``scan_mode`` at
  1, where the specification defines no function;
- lost resets of tile pipeline registers whose inputs come from reset
  registers, so the first edge in reset flushes them;
- high bits of the duration counters (bit 25 and above), which need pulses of
  2^21 cycles or more.
