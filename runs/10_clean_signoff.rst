.. ============================================================================
.. 10_clean_signoff.rst : one clean make signoff of both levels
.. ============================================================================

=============================
Run 10: Clean Sign-off
=============================

``make signoff THREADS=8`` was run from a clean checkout of commit
``aa69cf1``, with ``build/`` linked to a new, empty folder. It built the lane
and the top from RTL to GDS, ran the whole sign-off of each level with
``--record`` and then every own check, and ended with exit 0 after 30 min 1 s
of wall time (20:32:56 to 21:02:57 UTC), with a peak of 10.4 GB. The only
change that it left in the checkout is ``runs/signoff.csv``, which the
recording wrote. The README's figures come from this run.

1. Sign-off
===========

Both levels give SIGNOFF PASS in every mode (``func``, ``scan_shift`` and
``mbist``) at SS, TT and FF. The last lines of the two runs are:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a recording run, so it is judged
again by the release runs (run 11). The kit has no antenna rules, and no
view is frozen or rebuilt. The main figures of both runs are given in the
following table.

================================  ==============  ===============
Figure                            ``vac_lane``    ``vac_top``
================================  ==============  ===============
Setup slack, worst mode, SS       +202.6 ps       +92.1 ps
Hold slack, worst mode, FF        +7.5 ps         +9.9 ps
Clock latency / skew, ps          189.4 / 14.3    348.4 / 22.5
Port registers from mean arrival  7.8 ps          13.3 ps
Clock-pin slew at TT              22.3 ps         25.4 ps
Synthesized / placed cells        9,205 / 12,016  11,556 / 19,760
Die area (goal)                   7,804.6 um2     100,134.3 um2
                                  (7,805)         (100,135)
Power at the workload, TT         15.24 mW        84.26 mW
Static drop at the peak workload  0.45%           1.10%
DRC markers judged                0               0
================================  ==============  ===============

The power and drop rest on the specification's typical SRAM power, and the
SRAM paths on the kit's typical views under derates, so they are
estimates. The drc deck ran on 36 of the lane's 96 windows and on 205 of the
top's 1,024, as the command draws them.

2. Own checks
=============

``make own-checks`` passed on the same databases. The results are given in
the following table.

=======================  ======  ================================================================
Check                    Result  Figures
=======================  ======  ================================================================
``check-scan-lane``      PASS    2 chains of 1,940 flops each, shifted after exactly their length
``check-scan-top``       PASS    all 10 chains, through the lanes and the top
``check-known-rtl``      PASS    no unknown control output after reset
``check-known-netlist``  PASS    no unknown control output on the routed netlists
``check-targets``        PASS    utilization 53.80% (lane), 50.99% (top); channels 10.368 um;
                                 SLVT 0.81%, 0.21%, 0.63% (block); skew 14.3 and 22.5 ps;
                                 insertion 189.4 and 348.4 ps
``check-ir``             PASS    worst 13.17 mV at 1.25 times peak (VDD at ``u_lane3``),
                                 against 21.00 mV
``check-flat``           PASS    setup func SS +76.0 ps, hold FF +8.3 ps, every mode met
``bist-gate``            PASS    16 runs in 20.6 s, every macro passes, every planted fault
                                 raises its own flag only
=======================  ======  ================================================================

3. Deliverables from the same databases
=======================================

``make power-maps POWER_RUN=10`` wrote the bump map, the drop maps and the
grid tables of the Floorplan, ``make bist-doc`` the BIST results document,
and ``make doc/images/vac_top.png`` the README picture, all from this run's
build. The BIST results document names the commit with local changes, which
were the recorded figures alone. ``make handoff`` then built and read back
the views of both levels (see below).

``make handoff -j3 THREADS=4`` built both levels' views in 4 min and read
each back with no failure. Its summary is:

.. code-block:: text

   vac_lane  LEF      vac_lane.lef                  router         313 signal pins, VDD, VSS
   vac_lane  Liberty  vac_lane_{SS,TT,FF}.lib       router         3 libraries, pins as the abstract
   vac_lane  SDC      vac_lane.{mode}.{corner}.sdc  static timing  9 read, slack as the project's SDC, 0 drivers unannotated
   vac_top   GDS      vac_top.gds                   KLayout        top cell vac_top, 190 cells
   vac_top   LEF      vac_top.lef                   router         564 signal pins, VDD, VSS
   vac_top   Liberty  vac_top_{SS,TT,FF}.lib        router         3 libraries, pins as the abstract
   vac_top   SDC      vac_top.{mode}.{corner}.sdc   static timing  9 read, slack as the project's SDC, 0 drivers unannotated
   check_handoff: PASS (0 failures)

The boundary figures of the top's timing model went into section 1.2 of the
Integration Notes. ``make top-cells`` on the same build gave the counts of
trial B in run 09, cell for cell.

Nothing of this run failed, and no check was skipped beyond those that the
sign-off command reports as not applicable.
