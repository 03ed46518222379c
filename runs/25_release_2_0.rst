.. ============================================================================
.. 25_release_2_0.rst : release 2.0 of Abancay-VAC
.. ============================================================================

=========================
Run 25: Release 2.0
=========================

Release 2.0 of Abancay-VAC is commit ``9b2ab2c``, the 1 GHz grade of the
block. Its layout is run 24's clean ``make signoff`` at commit ``759fa17``,
whose sign-off figures ``9b2ab2c`` records in ``runs/signoff.csv``. The two
commits build the same design, since ``9b2ab2c`` changes records alone.
Release 2.0 is a drop-in for release 1.3: the same function, with hash off
(configuration bit 9) in the source, and the same outline, pins, ports and
macro places. Its timing is closed at 1.000 ns in ``func`` and ``mbist``,
and hold does not depend on the period, so it holds at the 1.176 ns of the
850 MHz parts too. Releases 1.0 to 1.3 stand as recorded, and a later
metal-only change is made on release 2.0's spare cells, which are all free.

1. Release runs
===============

``signoff run --release`` was run on each level from the project's own
checkout at ``9b2ab2c``, on the databases of run 24, one at a time, with 8
cores, each into a folder of its own (``build/release/NAME``). The last
lines of the two runs are:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's run took about 6 minutes and the top's 23. No line of either run
is open. The lane's configuration has no hardened block for the levels
check. At the top, ``levels`` found run 24's passing run of the lane on the
same GDS and RTL, and ``record`` found every main figure of both levels
within 2% of ``runs/signoff.csv``. The DRC deck ran on 36 of the lane's 96
windows and 205 of the top's 1,024.

``make compare-abstracts BASELINE_VIEWS=/var/cache/abancay/run19/handoff_hash_off``
compared the abstracts of run 24's hand-off with release 1.3's, from run 19's
build:

.. code-block:: text

   compare_lef: PASS .../vac_lane.lef and .../vac_lane.lef: 1 macros, 316 pins and obstructions alike
   compare_lef: PASS .../vac_top.lef and .../vac_top.lef: 1 macros, 567 pins and obstructions alike

So release 2.0 drops into release 1.3's place, and no lane pin moved.

2. Contents
===========

The release holds the RTL of both levels with the three changes of run 22
(the admission, the egress and the packer, none adding a cycle) and the
gate on the lane chain ends, the testbench of release 1.3, the unit benches,
the constraints at 1.000 ns, and the flow with the port registers at their
pins, the SLVT tree of the top and the SRAM clock buffers on rows of their
own. The hand-off of run 24 (``make handoff``) holds the GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and SDC of each mode of both levels, each
read back by its consumer.
