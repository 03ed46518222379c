.. ============================================================================
.. 04_lane_signoff.rst : first whole sign-off of the lane
.. ============================================================================

=============================
Run 04: Lane Sign-off
=============================

The lane was routed on M2 to M6 with no router violation, and its whole
sign-off ran in every mode at SS, TT and FF. The first run failed three
checks, which are given in the following table with their causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Check
     - Report
     - Cause and fix
   * - drc
     - 33 markers of V1.S.3
     - The grid's arrays of three V1 cuts under each M5 strap stood 27 nm from
       routed vias and from vias inside scan flops, against 30 nm. The grid
       now uses one column of cuts.
   * - gatesim
     - ``token_has_slot`` failed from all ones, and ``mbist_fault`` reported
       no failure
     - The top's assertions read the registered reset, which is high at the
       first edge of an all-ones start, and now also wait for the port reset.
       The flattened netlist prefixes instance names, so the fault plusarg now
       matches path pieces in order. The bench took ``mbist_done`` from before
       the reset, and now waits for a start.
   * - record
     - No row in ``runs/signoff.csv``
     - The run after the fixes was recorded.

After the fixes the whole run gave SIGNOFF PASS. Its main figures are given in
the following table.

================================  ===================
Figure                            Value
================================  ===================
Setup slack, worst mode and SS    +190.3 ps
Hold slack, worst mode and FF     +7.1 ps
Clock skew / port skew            13.5 ps / 9.3 ps
Clock-pin slew at TT              23.7 ps (limit 60)
Clock latency at SS               182.6 ps
Utilization (sign-off's)          53.6%
Placed cells                      11,813
Power at the workload (TT)        15.2 mW, 12.9 mW of it in the SRAMs
Static IR drop                    0.345% (limit 0.5%)
Mutants caught                    all and control bars met, 6 survivors
================================  ===================

The SRAMs have only a typical timing view and no GDS, so their timing is
derated and their layout is a black box. Power and IR drop rest on the SRAM
figures that the specification gives, and are estimates.
