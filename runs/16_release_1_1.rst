.. ============================================================================
.. 16_release_1_1.rst : release 1.1 of Abancay-VAC
.. ============================================================================

=========================
Run 16: Release 1.1
=========================

Release 1.1 of Abancay-VAC is commit ``a7f0568``. Its RTL, testbench,
constraints, flow and sign-off configuration are those of commit
``d15bc6a``, from which run 15 built both levels with one clean
``make signoff``. The commits between them change documents, pictures, a
counting script of ``make lane-cells`` and ``runs/signoff.csv`` alone, and
the commits after it change documents alone. It keeps release 1.0's RTL,
outline, pins, abstracts, limits and targets.

1. Release runs
===============

``signoff run --release`` was run on each level from a checkout of
``a7f0568``, on the databases of run 15, one level at a time, with 8 cores.
The record check compares each level's figures with those that run 15
recorded. The last lines of the two runs are:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took 6 min 21 s and the top's 20 min 19 s. No line of either
run is open. The checks that are not applicable have the reasons of release
1.0: the kit has no antenna rules, the configuration freezes nothing and
rebuilds no view, the project lists no fault of its own, and the lane holds
no hardened block for the levels check. CI (``.ci/run``) passed on a fresh
clone of ``a7f0568`` in 9 min 26 s.

2. Contents of the release
==========================

The release is made of the items in the following table.

=================================  ============================================================
Item                               Source
=================================  ============================================================
Sign-off of both levels            run 15 (``make signoff``, commit ``d15bc6a``) and the
                                   release runs above
Own checks                         run 15, all eight passing
Hand-off views                     ``make handoff`` on the run 15 build, every view read back,
                                   both abstracts alike to release 1.0's
Bump map and IR maps               ``make power-maps POWER_RUN=15`` (Floorplan, section 10)
BIST results on the final netlist  ``make bist-doc BIST_RUN=15`` (Memory BIST on the Routed
                                   Netlists)
Open items                         none
=================================  ============================================================

3. Against release 1.0
======================

The aims of this release against release 1.0 are given in the following
table, from run 12 for 1.0 and run 15 for 1.1.

======================================================  ===================  ===================
Aim                                                     Release 1.0          Release 1.1
======================================================  ===================  ===================
Hold cells of the block, at most 4,549                  9,098                1,038
Scan-input hold cells, at least 80% fewer               5,734                34
Logic power of the block, lower                         17.870 mW            17.299 mW
Setup at SS, lane / top / flat, at least 59 ps          202.6 / 92.1 / 76.0  88.3 / 86.6 / 75.1
Hold at FF, lane / top / flat, no lower than 1.0        7.5 / 9.9 / 8.3      12.7 / 10.4 / 8.6
Abstracts, same outline and pins                        -                    alike (run 15)
======================================================  ===================  ===================

The weaknesses that the README lists under its known limits stand as they
are. They are not misses of a target, and none of them is a pending row.
