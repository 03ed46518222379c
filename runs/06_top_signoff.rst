.. ============================================================================
.. 06_top_signoff.rst : whole sign-off of the routed top
.. ============================================================================

=============================
Run 06: Top Sign-off
=============================

The top was routed on M2 to M7 against the lane's routed views, with the
L widened to 315.90 um and the lane registering ``mbist_mode`` (run 05). The
router finished with no violation. The GDS was merged with the lane's GDS;
a via that the top and the lane named alike but drew differently had made
the lane cell differ from its library in the first run's LVS, and the merge
now renames the top's via.

The whole run gave SIGNOFF OPEN: 28 checks pass, levels included, and one
item of drc is open. Its report line is:

.. code-block:: text

   OPEN  drc  3 of 4 items passed
         fail rule/M4.W.3: 604 of 'M4 vertical width may not be an even
         integer multiple of its minimum width' ... stock blocks have none

All 604 markers lie on the M4 supply pins of the lanes' SRAMs, which the kit
ships without layout. The lane's own run takes those pins as black boxes and
sets their markers aside, but at the top the pins sit inside the lane's GDS,
where the command does not see them as black boxes. The item stands in the
pending list with a ``tool:`` reason, and ``make check-drc-blackbox`` stands
in for it: it passes on the 604 markers and fails on a copy with one marker
moved 5 um. The main figures are given in the following table.

================================  =========================================
Figure                            Value
================================  =========================================
Setup slack, worst mode, SS       +118.6 ps
Hold slack, worst mode, FF        +9.8 ps
Clock latency / skew / port skew  337.7 ps / 28.9 ps / 11.8 ps
Clock-pin slew at TT              26.0 ps (limit 60)
Placed cells                      27,156
Power at the workload (TT)        85.6 mW, each lane counted at 15.24 mW
Static IR drop of the top         0.95% (limit 1.9%)
Both levels at 1.25 x peak        12.28 mV worst, against 21.0 mV
Flat timing, every mode           setup +101.2 ps (SS), hold +8.3 ps (FF)
Utilization over the L            52.03% (limit 52%, open)
================================  =========================================

The utilization is listed as a miss: repair adds about 4,200 buffers on the
nets into and over the lanes, and the next step is a wider L or less of that
buffering. The drc deck ran on 205 of the die's 1,024 windows, as the
command draws them.
