.. ============================================================================
.. 20_release_1_2.rst : release 1.2 of Abancay-VAC
.. ============================================================================

=========================
Run 20: Release 1.2
=========================

Release 1.2 of Abancay-VAC is commit ``95505a8``. Its base layers carry spare
cells for later metal-only changes, and it keeps release 1.1's RTL,
testbench, outline, pins, limits and targets. Its RTL, testbench, constraints,
layout scripts and sign-off configurations are those of commit ``dd25b41``,
from which run 19 built both levels with one clean ``make signoff``. The
commits between them change documents and ``runs/signoff.csv`` alone. The
layout scripts of ``dd25b41`` are those of ``c68c295`` (run 18), and the
commits after ``c68c295`` mend two own checks and the hand-off read-back.

1. Release runs
===============

``signoff run --release`` was run on each level from a checkout of
``95505a8``, on the databases of run 19, one level at a time, with 8 cores,
each into a folder of its own (``build/release``). The record check compares
each level's figures with those that run 19 recorded. The last lines of the
two runs are:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took 7 min 5 s and the top's 23 min 13 s. No line of either run is
open. The checks that are not applicable have the reasons of release 1.1:
the kit has no antenna rules, the configuration freezes nothing and rebuilds
no view, the project lists no fault of its own, and the lane holds no
hardened block for the levels check. CI (``.ci/run``) passed on a fresh clone
of ``a2e7650``, which differs from the release in documents alone, in
16 min 9 s.

2. Base layers
==============

The sha256 of each level's routed DEF, the same in three builds from a clean
checkout at THREADS=8 (runs 18 and 19, and the second layout build of run
18), is given below. The tools are those of ``tools/README.rst`` (section 1),
with signoff 1.6d, OpenROAD 26Q2 and KLayout 0.30.8. A change on release 1.2
(``make hash-off``) checks these digests before it reads the base, and again
after it has run.

.. code-block:: text

   76001bd834e7b08256cc5ab68c6f290d0611c332a7089c05fd0cc0fc0696f3a1  build/vac_lane/final.def
   191b7aba632fb629f939ff7fa9fcdb4cceb6937a6427965405f071033583ce09  build/vac_top/final.def

The spare cells are given in the following table (``make check-spares``).
Every group holds two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AO22x1, an
XOR2x1, an SDFHx1 and one TIELOx1, all RVT. No decap cell is placed.

=========================  =============  =============
Figure                     Lane           Top
=========================  =============  =============
Groups                     15             20
Spare gates                135 (1.22%)    180 (1.08%)
Spare flip-flops           15             20
Worst register distance    14.42 um       23.21 um
Scan chains, lengths       2, 1,947 and   10, 8 and 9 with
                           1,948          2,321 and 2,322
=========================  =============  =============

3. Contents of the release
==========================

The release is made of the items in the following table.

=================================  ============================================================
Item                               Source
=================================  ============================================================
Sign-off of both levels            run 19 (``make signoff``, commit ``dd25b41``) and the
                                   release runs above
Own checks                         run 19, all nine passing
Hand-off views                     ``make handoff`` on the run 19 build, every view read back,
                                   both abstracts alike to release 1.1's
Bump map and IR maps               ``make power-maps POWER_RUN=19`` into
                                   ``build/release_1_2``; the maps in ``doc/`` are release
                                   1.3's, whose drop differs by 0.01 mV
BIST results on the final netlist  ``make bist-doc BIST_RUN=19`` into ``build/release_1_2``,
                                   16 runs passing
Open items                         none
=================================  ============================================================

4. Against release 1.1
======================

The aims of this release against release 1.1 are given in the following
table, from run 15 for 1.1 and run 19 for 1.2.

=====================================================  ===================  =====================
Aim                                                    Release 1.1          Release 1.2
=====================================================  ===================  =====================
Setup at SS, lane / top / flat, at least 59 ps         88.3 / 86.6 / 75.1   144.5 / 120.8 / 104.6
Hold at FF, lane / top / flat                          12.7 / 10.4 / 8.6    13.7 / 8.6 / 13.7
Utilization, lane 52 to 54%, top 50 to 52%             52.73% / 50.59%      52.81% / 50.65%
Logic power of the block (reported)                    17.30 mW             17.68 mW
Hold cells of the block                                1,038                635
Abstracts, same outline, pins and obstructions         -                    alike (run 19)
No hold margin, uncertainty or derate lowered          -                    none lowered
=====================================================  ===================  =====================

The flavour swap after routing is left out from this release (run 17), which
is most of the setup slack gained and part of the 0.38 mW of logic power. The
top's hold at FF is 1.8 ps below release 1.1's. The weaknesses that the
README lists under its known limits stand as they are. They are not misses
of a target, and none of them is a pending row.
