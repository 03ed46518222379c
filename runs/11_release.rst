.. ============================================================================
.. 11_release.rst : release 1.0 of Abancay-VAC
.. ============================================================================

=========================
Run 11: Release 1.0
=========================

Release 1.0 of Abancay-VAC is commit ``fd613b7``. Its RTL, testbench,
constraints, flow and sign-off configuration are those of commit ``aa69cf1``,
from which run 10 built both levels with one clean ``make signoff``; the
commits between them change documents, pictures and ``runs/signoff.csv``
alone. The commits after the release add documents, the run name in the
generated BIST results, and a per-net listing of ``make top-cells``, which
builds nothing that sign-off reads.

1. Release runs
===============

``signoff run --release`` was run on each level from a clean checkout of
``fd613b7``, on the databases of run 10, one level at a time, with 8 cores.
The release bars leave nothing open, and the record check compares each
level's figures with those that run 10 recorded. The last lines of the two
runs are:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1381 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took 6 min 0 s and the top's 23 min 9 s. No line of either run is
open. The checks that are not applicable have these reasons: the kit has no
antenna rules, the configuration freezes nothing and rebuilds no view, the
project lists no fault of its own, and the lane holds no hardened block for
the levels check.

2. Contents of the release
==========================

The release is made of the items in the following table.

=================================  ============================================================
Item                               Source
=================================  ============================================================
Sign-off of both levels            run 10 (``make signoff``, commit ``aa69cf1``) and the
                                   release runs above
Own checks                         run 10, all eight passing
Hand-off views                     ``make handoff`` on the run 10 build, every view read back
                                   (Integration Notes, section 5)
Bump map and IR maps               ``make power-maps POWER_RUN=10`` (Floorplan, section 10)
BIST results on the final netlist  ``make bist-doc`` on the run 10 build (Memory BIST on the
                                   Routed Netlists)
Open items                         none
=================================  ============================================================

The weaknesses that the README lists under its known limits stand as they
are. They are not misses of a target, and none of them is a pending row.
