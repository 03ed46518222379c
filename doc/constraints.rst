.. ============================================================================
.. constraints.rst : timing constraints of vac_lane and vac_top
.. ============================================================================

=====================================
Abancay-VAC Timing Constraints
=====================================

Both levels run on one clock, ``clk``, with no asynchronous crossing. Every
lane port is registered on both sides of the partition boundary, and every
top port is captured in or driven by a register. The constraints are written
in ps and fF, one file for each level and mode, and each mode file sets the
mode name and reads the level's common file.

1. Clocks and modes
===================

The clock and the case analysis of each mode are given in the following
table. Uncertainty is 35 ps for setup and 8 ps for hold in every mode.

============  ===========  =============  ===========  ==============
Mode          ``clk``      ``test_mode``  ``scan_en``  ``mbist_mode``
============  ===========  =============  ===========  ==============
func          1,000 ps     0              0            0
scan_shift    10,000 ps    1              1            0
mbist         1,000 ps     0              0            1
flow          1,000 ps     free           free         free
============  ===========  =============  ===========  ==============

The flow mode is used by synthesis and by the layout stages only. It leaves
the three test controls free, so that one run places, buffers and repairs
the functional, shift and BIST paths together. Sign-off times the other three
modes, each under its case analysis.

The clock is ideal until the tree is built. Once the flow sets
``clock_tree_built``, the constraints propagate it and the port budgets count
from the mean clock arrival at the registers.

2. Derates
==========

Cells and nets carry a derate of 5%, early and late, at every corner. The
SRAMs (``fakeram_256x128``, ``fakeram7_256x32`` and ``fakeram7_64x256``) ship
only a typical view. Their arcs carry 10%, and at the slow and fast corners
they are further scaled by how much kit cells slow down or speed up against
TT. The scaling is measured on a flop-to-flop chain of RVT cells (DFFHQNx1,
INVx2, NAND2x1, AO21x1, BUFx4) with 20 ps input slew and 1 fF loads, by
``make lane-kit-delays``. The measured figures are given in the following
table.

======  ============  =============  ============  =========  ========
Corner  Chain (ps)    Ratio to TT    clk-to-q      Setup      Hold
======  ============  =============  ============  =========  ========
SS      257.5         1.518          86.3 ps       29.1 ps    12.6 ps
TT      169.7         1.000          57.3 ps       20.2 ps    8.4 ps
FF      119.9         0.707          41.2 ps       15.2 ps    8.5 ps
======  ============  =============  ============  =========  ========

The ratios are rounded outward to 1.52 and 0.71. The SRAM derates that
follow are listed in the following table. The constraints read the corner's
role from ``SIGNOFF_ROLE`` and take the slow role when it is not set, since
the layout stages time the SS corner.

==============  ======================  ======================
Corner role     Late (delay and setup)  Early (delay)
==============  ======================  ======================
slow            1.10 x 1.52 = 1.672     0.90
typical         1.10                    0.90
fast            1.10                    0.90 x 0.71 = 0.639
==============  ======================  ======================

The early derate at the slow corner stays at 0.90 and the late derate at the
fast corner stays at 1.10, since the typical view is already pessimistic
there.

3. Top port budgets
===================

The top's budgets are the specification's (Timing budgets). They count from
the mean clock arrival at the port registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded by 10 fF. The budgets are
given in the following table.

============  ==============  ==============  ==============  ==============
Mode          Input max       Input min       Output max      Output min
============  ==============  ==============  ==============  ==============
func, mbist   530 ps          0 ps            590 ps          0 ps
scan_shift    4,500 ps (45%)  0 ps            5,000 ps (50%)  0 ps
============  ==============  ==============  ==============  ==============

The test ports carry the same budgets as the data ports in ``func`` and
``mbist``. The registers behind ``mbist_done`` and ``mbist_fail`` are held
at their pins during placement, and each of the top's two chains ends at the
flop of its last branch nearest its ``scan_out`` pin. The eight lane chains
end inside the lanes, up to 300 um from their pins, so their ends reach
``scan_out[7:0]`` through a gate on ``scan_en``. In ``func`` and ``mbist``
the case analysis holds ``scan_en`` at 0 and the ports at 0, and in
``scan_shift`` the paths are timed at 10 ns, so no exception is needed in
any sign-off mode.

The flow mode leaves ``scan_en`` free at 1,000 ps, where these eight paths
would be timed at a period that they never run at. The flow mode alone
therefore sets a false path to ``scan_out[7:0]``. The assertion
``lane_scan_out_held`` of the top's RTL holds the eight ports at 0 whenever
``scan_en`` is low, in every run of the testbench.

4. Lane port budgets
====================

A lane port lies on a path from a register in the top to a register in the
lane, or back. The top's share of the path is its register's clock-to-output
delay or setup time and the wire between that register and the lane pin. The
lane takes the rest of the period, which is ample, because a lane port goes
straight to a register.

The longest such wire runs from the pins of lanes 2 and 3, which face the
strip in the middle of the south-east quarter, to the packer's token slots
at the south edge of the south-west quarter: about 250 um. Repeated wire on
M5 (``BUFx4_ASAP7_75t_R`` every 50 um) takes 125 ps per 100 um at SS, from the
same measurement as section 2. The budgets are derived as follows:

- Input, late: 86.3 ps clock-to-output plus 2.5 x 125.1 ps of wire is 399 ps,
  and 5% derate makes it 419 ps, so 420 ps. At 1,000 ps the lane keeps
  545 ps for a port buffer, a wire and setup, after the 35 ps of uncertainty.
- Output, late: 2.5 x 125.1 ps of wire plus 29.1 ps setup is 342 ps, and 5%
  derate makes it 359 ps, so 360 ps. The lane keeps 605 ps from its clock.
- Input, early: the top register's clock-to-output at FF (41.2 ps) with no
  wire, rounded down to 40 ps.
- Output, early: the lane's data must stay past the top register's hold time
  (12.6 ps at SS), so the output delay is -15 ps.

In scan shift the late budgets are 45% and 50% of the period, as at the top.
The lane budgets are given in the following table. Drivers and loads are as
at the top.

============  ==============  ==============  ==============  ==============
Mode          Input max       Input min       Output max      Output min
============  ==============  ==============  ==============  ==============
func, mbist   420 ps          40 ps           360 ps          -15 ps
scan_shift    4,500 ps        40 ps           5,000 ps        -15 ps
============  ==============  ==============  ==============  ==============

Whether the two levels' budgets meet is checked by flat timing across the
hierarchy, not by either level alone.

5. Files
========

The constraint files and their readers are listed in the following table.

===================================  ==============================================
File                                 Read by
===================================  ==============================================
``vac_lane.func.sdc`` and others     Sign-off of the lane, one file for each mode
``vac_lane.flow.sdc``                Lane synthesis and layout stages
``vac_lane.drivers.sdc``             Lane synthesis, layout and sign-off, after the mode file
``vac_lane.common.sdc``              Every lane mode file
``vac_top.func.sdc`` and others      Sign-off of the top, one file for each mode
``vac_top.flow.sdc``                 Top synthesis and layout stages
``vac_top.common.sdc``               Every top mode file
``vac_top.drivers.sdc``              Top synthesis, layout and sign-off, after the mode file
===================================  ==============================================

The port drivers of each level stand in a file of their own. The timing views
of both levels are written from a mode file alone, because a driver on
``clk`` there would count its delay (about 25 ps) into every arc of the view
and hide hold at the next level up.
