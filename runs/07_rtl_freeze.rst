.. ============================================================================
.. 07_rtl_freeze.rst : RTL freeze and the outline it gives
.. ============================================================================

=========================
Run 07: RTL Freeze
=========================

The RTL is frozen at commit ``42ba299``, the last change that a report asked
for (the lane's register on ``mbist_mode``, run 05). Later RTL changes need a
reason from a report, a review or a failing test. The routed areas of the
first full pass (runs 06a and 06b), by the plan's definition of utilization,
are given in the following table.

========================  ===================  =============================
Figure                    ``vac_lane``         ``vac_top``
========================  ===================  =============================
Standard cells with taps  2,236 um2            3,903 um2
Macros                    1,756 um2 (2 SRAMs)  34,331 um2 (4 lanes, 2 banks)
Core as built             7,418 um2            73,485 um2
Utilization as built      53.80%               52.03%
Core for the target       7,391 um2 (54%)      73,527 um2 (52%)
========================  ===================  =============================

The lane keeps its outline: a die of 70.848 x 110.160 um gives 53.8%, within
0.2 points of the target, and its width is set by two lanes and a channel in
a quarter of the top. The top's target core of 73,527 um2 needs a bounding
box side of 315.99 um, and with sides in steps of 0.54 um the outline for the
next pass is 316.44 um (core 73,738 um2, 51.85%), with the north-east
quarter as the notch. The top was not rebuilt on that outline in this pass.
