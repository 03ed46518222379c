.. ============================================================================
.. 21_release_1_3.rst : release 1.3 of Abancay-VAC
.. ============================================================================

=========================
Run 21: Release 1.3
=========================

Release 1.3 of Abancay-VAC is the hash-off change (configuration bit 9) made
as a metal-only change on the base layers of release 1.2. It is built by the
same commit, ``95505a8``: ``make signoff`` builds the base, checks its
digests, applies the RTL and test patches of ``eco/`` to a copy, and rewires
the spare cells of both levels by the tables ``eco/vac_lane_hash_off.tsv``
and ``eco/vac_top_hash_off.tsv``. The Specification (sections 3.1, 3.2, 4.2
and 4.4), the interface and the integration notes give the change, marked as
from release 1.3.

1. Release runs
===============

``signoff run --release`` was run on each changed configuration from a
checkout of ``95505a8``, on the databases of run 19, one at a time, with 8
cores, each into a folder of its own. The last lines of the two runs are:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 58 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_lane_hash_off: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       13 of 13 items passed, 282 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_top_hash_off: 31 passed; not applicable: antenna, rebuilt, faults

The lane's run took 6 min 55 s and the top's 22 min 29 s. No line of either run is
open. The lane's configuration has no hardened block for the levels check.
At the top, ``levels`` found run 19's passing run of the changed lane on the
same GDS and patched RTL.

2. The change
=============

The ``frozen`` check of both configurations gave the figures of the
following table. Every layer from V4 up is frozen and unchanged, so the
change lies on M1 to M4 and V1 to V3.

=================  ===========  =============  =============  ===========  =============
Configuration      cells_added  cells_removed  cells_resized  cells_moved  nets_rerouted
=================  ===========  =============  =============  ===========  =============
vac_lane_hash_off  0            0              0              0            35
vac_top_hash_off   0            0              0              0            5
=================  ===========  =============  =============  ===========  =============

The lane's change uses 10 spare gates and one spare flop in three groups,
and the top's moves four gate inputs and uses no spare, as given in the
following table. No part of the change needed a cell that the spares lack.

=====  ===========================================  ===========================  ============
Group  Cells used                                   Function                     Left in group
=====  ===========================================  ===========================  ============
10     nand_0, inv_0, inv_1, ao, nor_0              load and reset of hash off   4 gates, flop
12     flop, nand_0, inv_0                          hash-off register, gating    7 gates
0      nor_0, buf, ao                               header bit 7, FIFO column    6 gates, flop
=====  ===========================================  ===========================  ============

The lane keeps 125 of its 135 spare gates and 14 of its 15 spare flops, and
the top all 180 gates and 20 flops. The changed lane's views were written to
``build/eco/vac_lane/views``, which the base build never reads, and the top
was changed and timed with them.

3. Targets
==========

The targets of the change are given in the following table, from run 19.

======================================================  =====================  ============================================
Target                                                  Release 1.2            Release 1.3
======================================================  =====================  ============================================
SIGNOFF PASS in every mode at SS, TT and FF             both levels            both changed levels, with frozen, equiv, rtl
Own checks on the changed databases                     all passing            all passing
Setup at SS, lane / top / flat, at least 59 ps          144.5 / 120.8 / 104.6  143.7 / 120.0 / 104.6
Hold at FF, lane / top / flat, 1.2's less 2 ps or more  13.7 / 8.6 / 13.7      13.7 / 8.7 / 13.7
Lane abstract alike to 1.2's                            -                      alike, 316 pins and obstructions
Top's boundary within the port budgets                  met                    met at every corner (integration notes)
======================================================  =====================  ============================================

The patched bench passes its twelve runs on the RTL and on both changed
netlists in sign-off, and the mutant and coverage bars are met on the
patched copy (Verification, section 8). The weaknesses that the README lists
stand as they are, and none of them is a pending row.
