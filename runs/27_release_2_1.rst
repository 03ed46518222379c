.. ============================================================================
.. 27_release_2_1.rst : release 2.1, the packer credit change
.. ============================================================================

=============================================
Run 27: Release 2.1, the Packer Credit Change
=============================================

Release 2.0's lane spent a returned packer credit one edge late when it
held no other credit. The send condition was ``packer_credits != '0 && ...``,
and the captured credit ``tok_credit_q`` reached ``packer_credits`` only at
the next edge. A slot freed at edge ``f`` therefore carried a token sent at
``f + 3`` instead of ``f + 2`` (Specification, section 7), and a lane that
drained a backlog alone wrote a beat on four of every five edges. No token
was wrong or lost, and every bench run passed.

Release 2.1 lets the captured credit count in the send condition at once,
as a metal-only change on release 2.0's spare cells. The source keeps
release 2.0's RTL, so ``make`` rebuilds the 2.0 base, and the change stands
in ``eco/`` as an RTL patch, a unit-bench patch and a connection table
(``flow/credit.mk``). The run was made on a new machine into an empty build
folder (``/var/cache/abancay/r27``) with 8 threads.

1. Base
=======

``make signoff THREADS=8`` rebuilt release 2.0 from RTL to GDS. Its routed
DEFs have run 24's sha256 (lane ``7541803ecc4bab73...``, top
``2997c4786ac9c9d7...``), so three builds on two machines gave one layout.
The lane's first sign-off failed on ``lock`` alone, because the locked
testbench with a round-robin turn of 4 was not yet committed. Once it was,
both levels passed, with every figure of ``runs/signoff.csv`` unchanged:

.. code-block:: text

   SIGNOFF PASS vac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make own-checks`` passed on the base with run 24's figures.

2. The change
=============

In the base netlist one gate, ``_10492_`` (AO32), gives ``!token_send``
from the credit flops' QN on its A inputs. Its A1 input, ``!credit[2]``,
now takes ``!credit[2] & !tok_credit_q``, a spare NOR2 of the outputs of
two existing inverters. The counter's next state was evaluated gate by gate
for the case that the base never met, a send and a return at once with no
credit in hand, and keeps the count, as the RTL asks. The ECO route stage
gave:

.. code-block:: text

   nets changed                 5
   nets routed                  5
   route violations             0
   setup slack (SS)             102.1 ps
   hold slack (FF)              13.2 ps
   setup slack, changed nets    199.9 ps
   hold slack, changed nets     25.3 ps
   nets rewired         5 _03833_ _09207_ _09217_ eco_credit_empty spare_00_low
   layers changed M1 V1 M2 V2 M3 V3 M4
   result PASS

No other credit in the RTL waits a cycle after its capture. The ingress
counts a captured record credit in ``has_credit`` at once, the token slots
place a captured token at the next edge, and the input queue starts a
captured entry at the next edge. An assertion that the lane's credit stays
at most ``PACKER_SLOTS`` was tried in the patch and dropped: in the bench's
``reset`` run, which starts from a random state, it fired before the reset
reached the lane. The credit unit bench checks the same bound at the ports.

The stage's own timer read the same worst slacks (102.1 and 13.2 ps) on
the base's final stage, and sign-off reads +109.0 and +12.9 ps on both. The top's layout is release 2.0's, byte for byte. ``make`` copies it,
checks the copy's sha256, and merges its GDS with the changed lane's.

3. Sign-off
===========

``make credit-signoff`` ran the lane's configuration, which passed. The
top's ended in ``SIGNOFF FAIL`` on ``frozen`` alone (``frozen.start is the
final layout itself``), because its start and its final DEF were one file
in content. Its other 29 checks passed. The top's configuration lost its
frozen table, the digest check above took its place, and the top's run was
repeated:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 59 s
   SIGNOFF PASS vac_lane_credit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top_credit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's ``frozen`` check gave 0 cells added, removed, resized or moved,
and 5 nets rerouted, with every layer from V4 up unchanged. Its ``equiv``
and ``rtl`` checks prove the changed netlist equal to the patched RTL. The
figures of both releases are given in the following table.

==================================  ================  ================
Figure                              Release 2.0       Release 2.1
==================================  ================  ================
Setup at SS, lane / top             +109.0 / +60.9    +109.0 / +60.9
Hold at FF, lane / top              +12.9 / +9.7      +12.9 / +9.7
Flat setup at SS / hold at FF       +58.4 / +10.8     +58.4 / +10.8
Drop of both levels at 1.25 x peak  14.374 mV         14.375 mV
Lane wire length                    91,558 um         91,591 um
Lane power at peak (TT)             16.466 mW         16.468 mW
Synthesized cells, lane             9,229             9,247
Free spare gates, lane / top        126 / 189         125 / 189
Largest latency, bench              14 cycles         14 cycles
==================================  ================  ================

The synthesized cells of release 2.1 are those of the patched RTL, the
equivalence reference, and no cell of the layout changed.

4. Release runs
===============

``signoff run --release`` was run on each configuration of release 2.1 on
this build, one at a time, with 8 cores, each into a folder of its own
(``build/release/NAME``). The last lines of the two runs are:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_lane_credit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_top_credit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took about 7 minutes and the top's 24. No line of either run
is open. At the top, ``levels`` found the passing run of the changed lane on
the same GDS and patched RTL, and ``record`` found every main figure of both
levels within 2% of ``runs/signoff.csv``. The DRC deck ran on 36 of the
lane's 96 windows and 205 of the top's 1,024.

5. Checks
=========

``make credit-checks`` passed every own check on the changed databases:
scan shift through all ten chains, the four-state runs, the routed targets,
the drop, flat timing in every mode, all 16 gate-level BIST runs, and the
reach of the spare cells. ``make credit-handoff`` read every view back, and
its boundary figures equal release 2.0's in every entry. ``make
compare-abstracts`` found the abstracts of both levels alike to release
2.0's (316 lane pins and 567 top pins with their obstructions).

The lane's credit unit bench (Verification, section 9) fails on the 2.0
lane at both FIFO depths, with every credit spent at ``f + 3`` and 9 of 12
(depth 12) or 3 of 4 (depth 4) drain edges carrying a token, and passes on
the 2.1 lane. The twelve bench runs pass on both with the same figures.

6. Clean run
============

One clean ``make signoff THREADS=8`` at commit ``85bb6b2``, from a fresh
clone into an empty build folder (``/var/cache/abancay/r27clean``), then
repeated the whole of it: release 2.0 from RTL to GDS with both sign-offs,
the change with both of its sign-offs, and the own checks of both releases.
It took 1 h 25 min on 8 threads (peak 9.8 GB in one process) and ended with
exit 0:

.. code-block:: text

   SIGNOFF PASS vac_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vac_lane_credit: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top_credit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   own checks passed
   own checks passed

Its routed DEFs have the digests of section 1 and the changed lane's DEF
that of this build (``4cd23de408951...``), and it wrote no figure into
``runs/signoff.csv`` that differs from the committed one. The lock check is
not applicable in a checkout outside the project's own folder, and the
release runs of section 4 compare it.

7. Not run
==========

The top-level testbench has no run in which one lane drains alone, so the
throughput of that case rests on the unit bench. The Liberty views of the
changed lane differ from release 2.0's in small table values, which were
not traced one by one. Sign-off's ``mutants`` and ``coverage`` ran only on
their default draws.
