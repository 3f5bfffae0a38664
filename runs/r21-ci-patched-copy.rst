.. ===========================================================================
.. r21-ci-patched-copy.rst : CI failure on a race for the patched copy
.. ===========================================================================

=============================================
r21 CI failure on a race for the patched copy
=============================================

A CI rehearsal on a clean clone of commit ``5935342``, with an empty HOME
and the ECO hookup's rewrite in its working tree, failed after 16.6
minutes with exit code 2. The patched copy's case generator stopped on a
folder that had gone:

.. code-block:: text

   File ".../build/holdoff/tree/model/gen_cases.py", line 4394, in write_tile
     write_lines(folder / "params.mem", [f"{value:08x}" for value in params])
   FileNotFoundError: [Errno 2] No such file or directory:
     '.../build/holdoff/tree/tests/cases/trg_tile_tb/tile_long/params.mem'
   make[1]: *** [Makefile:654: holdoff_tree] Error 1
   make: *** [Makefile:138: ci] Error 2

1 Cause and fix
===============

``make ci`` builds the patched copy in two make processes. The test make
needs it for the ECO's benches, and the layout make needs it to synthesize
the ECO's logic once the tile is routed. The step deletes its stamp and
then the copy before it writes the copy again, so the second make found no
stamp, deleted the copy that the first was still writing, and the first
failed. In run r20 the tile's flow outlasted the case generation, so the
second make found the stamp in place. On this machine the tile was routed
sooner.

Every stamped step now runs under a lock on a file beside its stamp
(``scripts/stamp.py``), so a step that two makes ask for at once runs once
and the second make finds it up to date. The lock was first put on this
one step alone, and then moved into the stamp script, since CI's later ECO
stages ask for the ECO's synthesis as well. Two makes of ``holdoff_tree``
started 3 s apart in an empty build folder both ended with exit code 0:
with the lock the second waited and printed ``tree: up to date``, and
without it both ran the step, and the second began by deleting the copy.

2 After the fix
===============

A clean clone of ``5935342`` with the lock and the hookup's rewrite in its
working tree, whose files are those of commit ``2fdb522``, passed
``.ci/run`` alone with an empty HOME (EXIT 0) in 20.7 minutes. Each make
that came second printed ``tree: up to date``. The CI build's final
layouts have run r20's SHA-256 sums, so the hookup's rewrite changes no
byte of the ECO layout:

.. code-block:: text

   c62d7102139a42a95817beafa96a6dfc8a62e2c664a36e03ad3cb719d634438e  trg_tile/final.def
   25e9b56f12a9d77eb86fbc915268a5b28e7bb03b9ed34e8f21cf2ca8cc37da2f  trg_tile/final.gds
   8ab0699d6c83619bb254fa3359a1342cbc2eed28275d1590f094ea1cfa5ab837  trg_top/final.def
   3b58a10d8ab4ada855a71b9266f36302724d4ed9a6ca805e2443d2eb3c0756fe  trg_top/final.gds
   7e3d20ecb1fb38230b211ed8d328dfe63f44536781b44188e2dab9f1c6ba90a6  trg_top_holdoff/final.def
   b8b936923f4e6fb9eb80d9047cd71ae409e210292540bdea72d6a61e54537235  trg_top_holdoff/final.gds

The equivalence and scan shift checks passed on all three layouts, and the
ECO's layout run gave run r20's slack (setup +0.164 ns, hold +0.044 ns).

With the lock moved into the stamp script, a clean clone of ``3339bc9``
passed ``.ci/run`` alone in 17.4 minutes, with the same six sums. The
ECO's synthesis and the patched copy were each built once, and every later
request printed ``up to date``.

=============== =========== =========== ===========
Item            Before      ``2fdb522`` ``3339bc9``
=============== =========== =========== ===========
CI exit code    2           0           0
CI time, alone  16.6 min    20.7 min    17.4 min
=============== =========== =========== ===========

3 Not run
=========

``make signoff`` was not run again on ``3339bc9``. Its layouts equal run
r20's byte for byte, so release 1.3's sign-off figures stand as run r20
gives them.
