.. ============================================================================
.. 28_rebuild_2_1.rst : release 2.1 rebuilt on a new machine, and unit benches
.. ============================================================================

===================================================================
Run 28: Release 2.1 Rebuilt on a New Machine, and Four Unit Benches
===================================================================

The build folder of run 27 was lost with its machine. This run rebuilt both
releases from the committed files on a new machine (15 cores, 47 GB), into
an empty build folder (``/var/cache/abancay/r29``). It then added a bench of
the top's ports for the packer credit change of release 2.1, ran further
mutant draws, and extended or added three unit benches for what those
draws showed.

1. Clean run
============

One ``make signoff THREADS=8`` at commit ``0b00d10``, whose flow is that of
``85bb6b2`` (the commits between change documents and the CI target only),
rebuilt release 2.0 from RTL to GDS with both sign-offs, made release 2.1 on
it with both of its sign-offs, and ran the own checks of both releases. It
took 59 min 4 s and ended with exit 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS vac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS vac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS vac_lane_credit: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS vac_top_credit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks passed
   own checks passed

The routed DEFs have the sha256 of runs 24 and 27: lane
``7541803ecc4bab73...``, top ``2997c4786ac9c9d7...``, and the changed lane
``4cd23de408951...``, so each layout has now come out the same on three
machines. The run left ``runs/signoff.csv`` as committed, so every
sign-off figure of both releases is that of run 27. The lock check ran in
this checkout and passed at every level.

The sign-off command's notes on closing now say that a block's timing views
must be written in one session for each corner, from an SDC without a
driving cell. ``flow/views.tcl`` and ``flow/handoff_views.tcl`` already do
both, so nothing was changed for it.

2. Release runs and hand-off
============================

``signoff run -j 8 --release`` was run on ``signoff/vac_lane_credit.toml``
and then on ``signoff/vac_top_credit.toml``, each into a folder of its own
(``build/release/NAME``). The lane's run took about 6 minutes and the top's
20, and both passed with no line open:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_lane_credit: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_top_credit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC deck ran on 36 of the lane's 96 windows and 205 of the top's 1,024,
the counts of run 27. ``make credit-handoff THREADS=8`` then built and
read back every view of both levels with exit 0, and each figure of the
top's boundary tables is that of the Integration Notes.

3. Drain bench
==============

The lane's credit unit bench times the change at the lane's ports. The
top's drain bench, ``vac_top_drain_tb`` (Verification, section 9.2), was
added to the change's test patch to time it at the top's ports, where a
lane that drains alone is one beat short in five on release 2.0. ``make
eco-unit`` and ``make eco-unit-base`` at commit ``222e0cf`` gave:

.. code-block:: text

   release 2.1 RTL:
   FIGURE drain_backlog 20 at edge 547
   FIGURE drain_beats 16 of 16 edges
   FIGURE drain_run 24 edges
   BENCH PASS
   release 2.0 RTL:
   ERROR no beat at edge 552 while lane 1 drains alone (from edge 548)
   ERROR no beat at edge 557 while lane 1 drains alone (from edge 548)
   ERROR no beat at edge 562 while lane 1 drains alone (from edge 548)
   FIGURE drain_backlog 19 at edge 547
   FIGURE drain_beats 13 of 16 edges
   FIGURE drain_run 4 edges
   BENCH FAIL (3 errors)

Every other unit bench passed on both. The bench's check of the beats
against their records was seen to fail on a copy of the 2.1 RTL whose token
slots flip bit 32 of every token, and the step of ``make eco-unit-base`` that
requires the drain bench to fail was seen to fail on a unit log in which it
passes. Neither of those copies is kept.

4. Further mutant draws and unit benches
========================================

The sign-off's mutants of release 2.1 had run only on their default draws.
``signoff run --only mutants --seed N`` was run on the patched copy for
the lane at seeds 1 to 4 (on four cores) and for the top at seeds 1 to 3
(on six). Every draw met the sign-off's bars:

==========  =========  =========  =========
Draw        All        Control    Time
==========  =========  =========  =========
lane s1     27 of 30   19 of 20   119 s
lane s2     29 of 30   20 of 20   67 s
lane s3     28 of 30   20 of 20   85 s
lane s4     30 of 30   19 of 20   112 s
top s1      29 of 30   20 of 20   169 s
top s2      27 of 30   18 of 20   210 s
top s3      27 of 30   17 of 20   226 s
==========  =========  =========  =========

The lane's survivors are those of the same seeds on release 2.0. The top's
twelve (T1 to T12 in the Verification document, section 10) were read in
the RTL. Four of them showed port behaviour that no unit bench checked, and
the unit benches gained the following, each seen to fail on a hand-made
copy of the fault and to pass on the source.

* The lane unit bench requires every head-table entry to be zero after its
  reset step (49 were set before it). An initialization that writes at the
  lookup address (T1) leaves 48, and one that starts at entry 2 (the
  default draw's survivor) leaves 1.
* The lane unit bench times one record into an idle lane: credit at
  ``d + 2``, token at ``d + 6``. A queue head that ignores an arriving entry
  (T3) gives ``d + 3`` and ``d + 7``.
* A packer bench places a token pair for each of the 12 ordered lane pairs.
  A fit check that needs a sum of 8 for lanes 0 and 1 (T7), or a second
  token never taken for lanes 3 and 2 (T8), fails it.
* The March C- bench checked that a start is ignored outside BIST mode
  while reset was still held. It now checks it out of reset, and an engine
  that starts without its enable, which passed before, fails it.

The credit test patch was regenerated against the new unit list, with its
benches unchanged. After these changes the sha256 of every input that the
four sign-off reports of this run list (RTL, testbench, design files,
DEFs, GDS, netlists, constraints and SRAM models) was taken again in this
build, and none had changed.

5. DRC windows of the changed lane
==================================

The DRC deck of the sign-off runs on 36 of the lane's 96 windows. The
changed lane's five rerouted nets lie within x 12.29 to 16.44 um and y 1.12
to 12.54 um (read from its DEF), and the window of the default draw that
overlaps them reaches down to y 8.6 um only. ``signoff run
signoff/vac_lane_credit.toml --only drc --seed N`` was run for N of 1 and 2,
each into a folder of its own, and both passed. The windows were read from
the deck's window files: the three draws cover 57 of the 96 windows, and
seed 2 adds (8.2, 1.1) to (18.3, 9.8) um, so every rerouted net lies in
windows that the deck judged clean. The change lies on M1 to M4, where the
top draws nothing of its own inside a lane (its abstract closes M1 to M6
there, and the top reaches the lane's supply pins from M7). The top's deck
was also run once more, ``--only drc --seed 1`` on
``signoff/vac_top_credit.toml`` (14 min on eight cores), and passed on its
205 windows. How far they overlap the default draw's was not counted.

6. Not run
==========

The drain bench runs one sequence, in RTL only, and outside sign-off. The
top-level testbench is unchanged and still has no run in which one lane
drains alone. The sign-off's mutated netlists were not run in the unit
benches; their faults were made again by hand in the RTL, except T10,
whose effect was read to be that of T6. Sign-off's ``coverage`` ran only on
its default draw.
