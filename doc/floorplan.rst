.. ============================================================================
.. floorplan.rst : floorplan and power grid of vac_top
.. ============================================================================

=================
vac_top Floorplan
=================

The top level ``vac_top`` is an L-shaped block. Its bounding box is divided
into quarters, and the north-east quarter is a notch that holds the tiler's
primitive-list block. The four lanes are hard macros of one abstract, two in
the north-west quarter and two in the south-east quarter. The top's own logic
and its two staging banks (``fakeram7_64x256``) fill the south-west quarter
and the strips below the lanes. Records and test signals enter on the west
edge, and token beats leave on the south edge.

1. Outline
==========

Utilization follows the specification (Floorplan): standard-cell area with
taps, without fill and decap, plus macro area, over the core area. At the top
each lane counts as a macro and the core is the L. The target is 52% on the
routed design, so the core is

.. math::

   A_{core} = \frac{4 A_{lane} + 2 A_{bank} + A_{cells}}{0.52}

where :math:`A_{cells}` is the routed area of the top's own cells, scan
flip-flops and taps. It is taken from the placed top, with an allowance of
100 um2 for the clock tree (about 220 leaf buffers for 4,366 flip-flops) and
hold repair, which placement does not yet hold. The inputs are given in the
following table, with the run that each comes from.

=================================  ================  ==================================
Figure                             Value             Source
=================================  ================  ==================================
Lane outline                       70.848 x 110.16   lane views (``make lane-views``)
Lane area                          7,805 um2         as above
Staging bank                       1,556 um2         kit LEF, 33.25 x 46.8 um
Top cells, synthesized             1,932 um2         ``make top-synth``, by LEF area
Top cells, placed                  1,342 um2         ``make top-placed``, without flops
Scan flip-flops, placed            1,592 um2         as above, 4,366 SDFH cells
Taps and end caps                  230 um2           as above, 7,892 cells
Clock tree and hold repair         100 um2           allowance
Top cells, routed (estimate)       3,264 um2         sum of the four rows above
Core of the L, required            72,297 um2        (4 x 7,805 + 2 x 1,556 + 3,264) / 0.52
Core of the L, as built            73,738 um2        derived below
Utilization, placed                50.44%            ``make top-check``, run 10
Utilization, routed                50.99%            ``make check-targets``, run 10
=================================  ================  ==================================

The core of an L with a bounding box of side :math:`S` and a core margin
:math:`m` is :math:`(S/2 - 2m)(3S/2 - 2m)`. With :math:`m` = 1.08 um (four
rows) the required core gives :math:`S` = 313.36 um, and the first outline
used 313.74 um. The routed top then read 52.6% over the L, and the side was
raised to 315.90 um for the first full pass, which read 52.03% (run 06b).
Both misses came from about 4,900 buffers that the router's repair put on
the nets into and over the lanes against crosstalk, which no limit asks for.
At RTL freeze the outline was fixed at a side of 316.44 um (run 07), a
multiple of 0.54 um, so that both arms of the L hold a whole number of rows
and sites, and the crosstalk cures were turned off (run 09). That gives a
core of 73,738 um2 and 50.99% over the L after routing (run 10). The die is
the polygon (0, 0), (316.44, 0), (316.44, 158.22), (158.22, 158.22),
(158.22, 316.44), (0, 316.44), and the core lies 1.08 um inside it on every
edge, the notch edges included. The lane origins stay on their 8.64 um
grid, so lanes 0 and 1 stand below the north core edge, and that strip
holds rows of the top.

2. Placement of lanes and units
===============================

Every macro is found by its master in the netlist and placed by
``flow/top_macros.tcl``, so instance names from synthesis do not matter.
Lanes are placed in R0, with their pin edge (south) toward a strip of the
top. A lane's origin lies on a grid of 1.728 um by 8.64 um from the die
origin, the common multiples of the site, row and M4 to M6 track pitches on
which the lane's own outline is drawn, so that every copy sees the top's
tracks where its abstract has them. The placement is given in the following
table, in microns from the die origin.

=====================  ==================  ======  =========================================
Instance               Lower left          Orient  Rule
=====================  ==================  ======  =========================================
``u_lane0``            1.728, 198.72       R0      against the north and west core edges
``u_lane1``            82.944, 198.72      R0      one channel east of ``u_lane0``
``u_lane2``            162.432, 43.2       R0      one channel west of ``u_lane3``
``u_lane3``            243.648, 43.2       R0      against the notch and the east core edge
West staging bank      52.542, 12.96       MY      pins east, toward the packer
East staging bank      118.206, 12.96      R0      pins west, toward the packer
=====================  ==================  ======  =========================================

The banks stand 11.88 um above the south core edge, on the M4 track grid of their pins, with 32.4 um between them.
Their signal pins lie on the west edge of the master, so the west bank is
mirrored and both pin edges face the gap, where the packer and the staging
control are placed. The pair sits at the east end of the south-west quarter,
toward the token buses of lanes 2 and 3. Every M4 track along a pin edge ends
in a pin, so a soft placement blockage of 3.24 um beside each pin edge keeps
logic away from it and leaves the router room to reach the pins.

On the lane grid, each lane stands within one grid step (8.64 um up, 1.728
um across) of the core edge that its rule names. The ingress, the
configuration decoder and the distributor are placed by the placer near the
west pins. From release 2.0 the registers behind ``in_ready``,
``mbist_done`` and ``mbist_fail`` are held beside their pins, 2 um inside
the core, during global placement (``PORT_ANCHORS`` in ``flow/top.mk``), so
that the admission cone of ``in_ready`` gathers at the west pins and each
output keeps its wire short at 1 GHz. At 1.176 ns the ``in_ready`` register
stood 90 um east of its pin. The strip below lanes 0 and 1 (41.9 um high above the quarter
line) carries the repeaters to their pins, and the strip below
lanes 2 and 3 (42.1 um) carries the record and token buses between the
south-west quarter and those lanes. The notch has a hard placement blockage
and a routing obstruction on every layer, because placement, the grid and
routing work on the bounding box.

3. Channels
===========

Each pair of lanes is split by a plain channel of 10.368 um (six steps of
the lane grid), below the 12 um limit of the specification. The channel holds
rows and taps like the rest of the core, less a halo of 1.08 um along each
lane.

4. Pins
=======

The top's pins are given in the following table.

======================================  ======  ===========================  =====
Pins                                    Count   Edge                         Layer
======================================  ======  ===========================  =====
``in_*``, ``clk``, ``rst_n``            271     west, y from 0 to 156.87     M4
``test_mode``, ``scan_*``, ``mbist_*``  35      west, y from 0 to 156.87     M4
``out_*``                               258     south, x from 0 to 156.87    M5
======================================  ======  ===========================  =====

The pins are placed by the pin placer within these spans, at least four
tracks (0.192 um) apart. The rest of the outline, and the notch edges above
all, is closed to pins. The 306 west pins have 0.51 um each on average and
the 258 south pins 0.61 um.

5. Layers
=========

The top routes signals on M2 to M7 and its clock on M4 to M7. The lanes are
obstructed up to M6, so over a lane the top routes only on M7. M8 and M9
carry only power.

6. Power grid and bumps
=======================

The top grid is given in the following table. Straps alternate VDD and VSS.

=====  ==========  =========  =========  ============================================
Layer  Direction   Width um   Pitch um   Extent
=====  ==========  =========  =========  ============================================
M1     horizontal  0.018      0.54       rails of every row
M2     horizontal  0.018      0.54       on the M1 rails
M5     vertical    0.12       5.4        top cells and staging banks
M6     horizontal  0.288      5.4        top cells and staging banks
M7     vertical    0.544      10.8       whole L, lanes included
M8     horizontal  2.0        6.0        whole L
M9     vertical    2.0        6.0        whole L
=====  ==========  =========  =========  ============================================

The M7 straps cross the lanes' M6 supply pins and are joined to them by a
macro grid of M6 to M7 vias. The M5 straps cross the staging banks' M4
supply pins. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9
vias one of 0.114 um, to meet the via spacing rules of the kit.

Bumps lie on a 50 um grid centred on the bounding box, alternating VDD and
VSS like a checkerboard, with 16 um pads. The quarter lines fall midway
between two rows and two columns of bumps, and the nine places over the
notch are left out, which leaves 27 bumps (13 VDD, 14 VSS). Every bump enters
at M9. ``scripts/bump_map.py`` reads the floorplan DEF and writes the bump
map (``doc/bump_map.csv``) and the feed points of sign-off: on every M9 strap
of the bump's own net under its pad, one at the pad's centre line and one
6 um to either side.

The bumps over the L are shown in the following figure with the top's M9
straps and the feed points. The same script draws it from the floorplan DEF
when ``make power-maps`` runs, and it fails there when the feed points in the
top's sign-off configuration are not those of the floorplan.

.. figure:: images/bump_map.png

   Bumps over the L on the top's M9 straps, with the feed points of
   sign-off, drawn by ``scripts/bump_map.py`` from the top's floorplan DEF.

The static drop allowed at the top is 1.9% per rail at peak-workload power,
the top's share of the specification's limit. M8 and M9 are at their widest
(2.0 um) on a 6 um pitch, because the bumps of one rail stand 70.7 um apart
on the diagonal and sign-off counts M9 at 0.4 ohm a square. The width was
chosen from static drop estimates on the floorplan with these feed points,
every lane drawing an assumed 20 mW, each bank 5 mW and the top's cells
8 mW (98 mW in all at TT), on the lane's routed abstract. They are given in
the following table. A placed
lane with a uniform activity of 0.15 drew about 12 mW at TT before its clock
tree, so 20 mW leaves a margin. The sign-off figure, with each lane at the
power of its own workload run, replaces these estimates.

=========================================  =========  =========
M8 and M9 straps                           VDD drop   VSS drop
=========================================  =========  =========
1.6 um on an 8 um pitch                    1.74%      1.25%
2.0 um on an 8 um pitch                    1.38%      1.03%
2.0 um on a 6 um pitch (chosen)            1.00%      0.71%
=========================================  =========  =========

7. Placed results
=================

The top is placed by ``make top-placed`` against the routed lane's views and
timed at SS in the func mode with ideal clocks and estimated wires. The
figures of run 10 are given in the following table. They rest on the lane's timing
view and on the staging banks' typical-only view, so they are estimates, and
the clock tree, routing and hold repair are not yet run.

==============================  ================================
Figure                          Value
==============================  ================================
Setup slack, worst              99.6 ps
Setup slack, total negative     0
Hold slack, worst               22.0 ps
Utilization over the L          50.44%
Scan chains 8 and 9             2,311 and 2,312 flip-flops
Cells, without taps             15,215
==============================  ================================

8. Clock tree
=============

The clock enters at the west edge and reaches about 4,400 top flip-flops,
the two staging banks and the clock pins of the four lanes. The lanes stay
sinks of the tree. The lane's timing views give the delay from its clock pin
to its registers as the clock tree path of ``clk`` (about 180 ps at SS and
100 ps at FF), and the tree builder balances each lane by that delay, so a
lane's pin is clocked earlier than the top's registers and its registers see
the clock together with theirs. The staging banks are taken off the clock
net before the tree is built. Each bank then gets a leaf buffer of its own
beside the leaf buffer of the nearest register, fed from the net one level
above that leaf buffer, so that it is not on a macro tree ahead of the
registers and the wire to its clock pin does not put it behind them. The
lane's SRAMs are clocked the same way. The leaf buffer chosen lies at least
10.8 um (two strap pitches) clear of every macro, and the new buffer is
centred under the nearest M5 strap. Rows stop up to 4 um short of a macro and
their ends are fed from the last strap before that, so a BUFx12f there
dropped 8.5 mV (1.22%) in the lane, against 3.2 mV under a strap.

The hold of the 265 ingress beat registers from the record inputs counts from
the early arrival at the reference register of the input delays against their
own late arrival, with the derates on both clock paths and no common path
credited, which costs them 40 to 60 ps at SS although they sit within 10 ps of
the mean arrival. The flow can feed their clock gate one level early, from the
input net of the tree buffer that drives it (``TOP_EARLY_GATES``). They are
then clocked 20 to 35 ps (SS) ahead of the mean and take half the hold cells
(270 against 533), but the spread of arrivals over all the top's registers
rose to 62.8 ps in sign-off, over the 58.8 ps of the own checks, so the gate
stays on its leaf.

The arrivals after the tree in run 10, on estimated wires in the func mode,
are given in the following table (``build/vac_top/reports/clock.txt``). A lane's
registers are reached at the pin arrival plus the insertion delay of its
view.

=================================  ==============  ==============
Arrival                            SS              FF
=================================  ==============  ==============
Top registers, mean                363 ps          215 ps
Lane clock pins                    169 to 200 ps   109 to 130 ps
Lane insertion delay, from views   151 to 228 ps   87 to 148 ps
=================================  ==============  ==============

From release 2.0 the top's tree is built of SLVT buffers from BUFx8 to
BUFx24, with leaf clusters of up to 20 registers within 30 um, so that the
top's registers are clocked within a third of the 1.000 ns period. The lane's
tree stays LVT, because an SLVT lane tree read 0.54% of static drop at a
leaf buffer, and one with an SLVT trunk and LVT leaves 0.78%, against the
lane's 0.5% (Implementation Runs, run 22). The
mean arrivals at SS on one placement are given in the following table.

=======================================  ==============  ===========
Top tree                                 Mean arrival    Levels
=======================================  ==============  ===========
LVT, BUFx4 to BUFx12f, clusters of 12    400 ps          10
SLVT, BUFx4 to BUFx16f, clusters of 16   340 ps          12
SLVT, BUFx8 to BUFx24, clusters of 20    325 ps          11
=======================================  ==============  ===========

The SRAM clock buffers of a level each take a row at least two rows from the
leaf buffer that they stand beside and from each other, because both of the
lane's SRAM buffers in that leaf buffer's row read 0.60% of drop at 1 GHz.

The port budgets are read again from the mean arrival once the tree is in.
Setup is then repaired at SS and hold at SS and FF together, under the
derates of the fast corner, with a hold margin of 10 ps.

9. Routing and results
======================

Signals are routed on M2 to M7 and the clock on M4 to M7. The lanes'
abstracts close M1 to M6 over each lane, so the distributor and the token
buses cross a lane on M7 alone. Global routing holds back 25% of every layer.
In run 10 it ends with 52 tracks over that reduced capacity on 48 gcell
edges, all of which have free tracks, the tightest at the south-west corner
of ``u_lane2``.
The staging banks must stand on a multiple of 0.048 um in y, the M4 track
pitch, because their pins are M4 rectangles on that pitch and the router
finds no access to them off it.

The figures of each stage are given in the following table. The stages time
the flow mode on estimated or global-route wires, and the sign-off times
each mode on extracted wires, the lanes by their views and the staging banks
by their typical view under derates, so the slacks are estimates.

===========================  ==================  ==================  ==============
Stage                        Setup, SS           Hold, FF            Other
===========================  ==================  ==================  ==============
Clock tree                   26.2 ps             10.0 ps             2,190 hold buffers
Global route, repaired       46.3 ps             11.6 ps             2,000 hold buffers
Final, extracted             76.0 ps             9.2 ps              0 router violations
Sign-off, func               92.1 ps             9.9 ps              TNS 0
===========================  ==================  ==================  ==============

After detailed routing, LVT and SLVT cells outside the clock tree are changed
to their RVT twins at both levels (``make lane-recover``, ``make top-recover``),
which keep footprint and pins, so no wire moves. The cells are taken in order
of setup slack, and a change is taken back when setup at SS in the flow mode
falls under 75 ps (or under the worst slack before the changes, where that is
lower) or hold at FF falls under its value before the changes. The stage came
after run 10, so the figures of this section are those without it.

In run 10, sign-off reads a clock latency of 348 ps, a skew of 23 ps, 13 ps
between port registers and the mean arrival, and a largest clock-pin slew
of 25 ps. The static drop is 1.10% at 84.3 mW, against the top's share of
1.9%. The top holds 19,760 placed cells, which ``make top-cells`` counts by
origin (run 09). Sign-off counts utilization over the rectangular core of
98,772 um2, which takes in the notch, and reads 38.1%. Over the L's own core
of 73,738 um2 the same cells and macros give 50.99%.

In run 15, with the chains ordered by clock-gate branch, hold repair on its
new settings and the threshold changes, sign-off reads a clock latency of
373 ps, a skew of 41.5 ps and 19.5 ps between port registers and the mean
arrival. The top holds 16,072 placed cells, 438 of them hold cells, and
reads 50.59% over the L.

10. Power grid as built
=======================

The tables and maps of this section are generated by
``scripts/power_report.py`` (``make power-maps POWER_RUN=NN``) from the final
DEFs of both levels, their grid scripts and their sign-off results, and they
name the run that they come from. The script fails when a strap in a DEF
differs in width or pitch from its grid script, so every strap stands as the
grid script draws it and none is thinned to close timing.

10.1 Straps
-----------

The lane has M1 rails on every row and M5 and M6 straps over its whole core,
SRAMs included. Its M6 straps are the lane's supply pins. The top has M1 and
M2 rails, M5 and M6 straps over its own cells and the staging banks, and M7,
M8 and M9 straps over the whole L, lanes included. Straps alternate VDD and
VSS. The straps of both levels are given in the following table. The pitch
runs from one strap to the next strap of the same net, and a line is one
rail or strap position of a net.

.. include:: floorplan_power.rst
   :start-after: .. table: straps
   :end-before: .. table: vias

10.2 Via stacks
---------------

In the lane, every M5 strap reaches the M1 rails below it through a stack of
single cuts, because the outer cuts of wider arrays stood too close to the V1
cuts of routed signals and scan flip-flops. At the top, the M1 and M2 rails
are joined along their length, and the M5 straps reach M2 through small
arrays. The arrays of M6 to M7 and M8 to M9 use the cut pitches of the grid
script, which keep them within the kit's cut spacing. The vias of both levels
are given in the following table by cut layer. A via is counted in the stack
of all vias at its point, and the vias onto macro pins are counted in 10.3
instead.

.. include:: floorplan_power.rst
   :start-after: .. table: vias
   :end-before: .. table: macros

10.3 SRAM and lane supply connections
-------------------------------------

The supply pins of every SRAM are M4 stripes across the macro. In the lane
the M5 straps cross both SRAMs, and at the top they cross the staging banks,
with a via onto every M4 stripe below them. The lower pad of that via must
lie within the stripe, so that it comes no closer to the macro's other M4
shapes than the stripe itself. The top's M7 straps reach the M6 supply pins
of each lane through the macro grid of the lanes. The connections are given
in the following table, with the pin shapes that at least one via reaches,
the straps of the via's upper layer over each macro, the via most used there
and the number of lower pads that leave their pin shape.

.. include:: floorplan_power.rst
   :start-after: .. table: macros
   :end-before: .. table: drop

10.4 Static drop at 1.25 times peak
-----------------------------------

Sign-off solves each level on its own at the power of the peak workload, the
lane with ideal supplies at its M6 pins and the top at its feed points. The
drop is linear in the load current, so every point is scaled by 1.25, and
inside a lane the lane's drop is added to the top's drop at that lane's pins.
The limit is 3% of the supply on each rail (Abancay-VAC Specification, Power
grid), and ``make check-ir`` fails on any point over it (Abancay-VAC Own
Checks, Static Drop at 1.25 Times Peak).

.. include:: floorplan_power.rst
   :start-after: .. table: drop
   :end-before: .. table: end

11. Spare cells
===============

From release 1.2 ``flow/spare_cells.tcl`` adds spare groups after global
placement, before the scan chains are stitched (Abancay-VAC Specification,
Floorplan). The centres lie on a hexagonal lattice over the registers, with
columns sqrt(3) times the lattice reach apart and rows 1.5 times, and a
centre is kept when it is the nearest one for at least one register. This
covers the plane at the reach with about 23% fewer groups than a square grid.
The detailed placement spreads a group's eleven cells over a few um, so the
lattice reach is set under the limit of each level. A centre that falls on a
macro gives way to the mean place of its registers.

The settings and the routed results of run 18 are given in the following
table. Placed cells exclude taps, fill and macros.

==============================  ============  ============
Figure                          Lane          Top
==============================  ============  ============
Reach limit (own check)         15 um         25 um
Lattice reach                   14.5 um       22 um
Groups                          15            20
Spare gates (9 a group)         135           180
Spare gates / placed cells      1.22%         1.08%
Spare flip-flops                15            20
Worst register distance         14.42 um      23.21 um
==============================  ============  ============

The gate inputs of a group share one TIELOx1, and the gates and the tie
nets are marked do-not-touch, so that repair neither sizes nor removes them.
The spare flip-flop hangs on the ungated clock net, so the tree builder takes
it as a sink of an ungated leaf, and the stitcher takes it into the ungated
branch of a chain, where it needs no lockup latch. ``make check-spares``
writes the table of spare cells of each level (instance, group, cell, place)
beside its reports and fails when a register lies beyond the reach limit.

The spares moved the lane's placement enough that the root clock buffer and
a third-level buffer sat side by side on one VSS rail between two M5 straps,
which read 0.537% of drop against the lane's 0.5% share (run 17). The lane's
tree now places every trunk buffer under the nearest M5 strap, one to a strap
in each row (``CTS_TRUNK_UNDER_STRAPS``), as the SRAM clock buffers already
were.
