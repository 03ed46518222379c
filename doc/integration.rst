.. ============================================================================
.. integration.rst : notes for chip integration of Abancay-VAC
.. ============================================================================

==================================
Abancay-VAC Integration Notes
==================================

Abancay-VAC is delivered as one hard block, ``vac_top``, which contains four
placed copies of the hardened lane ``vac_lane``. It takes captured vertex
records from geometry capture on its west edge and sends token beats to the
parameter-buffer writer from its south edge. The chip places one block per
geometry front end. The behaviour at the ports is given in the Port and
Register Interface, and the function in the Specification.

1. Boundary timing
==================

Every input is captured in a register and every output is driven by one, so
no path crosses the block combinationally. The budgets that the block meets
at its ports are given in the following table, counted from the mean clock
arrival at the port registers.

==================  ==============================  ==========================
Figure              Functional and BIST modes       Scan shift
==================  ==============================  ==========================
Input delay         530 ps                          45% of the period
Output delay        590 ps                          50% of the period
Driving cell        ``BUFx4_ASAP7_75t_R``           the same
Load                10 fF                           the same
==================  ==============================  ==========================

``out_ready`` acts only on the block's output buffer, and ``in_ready`` is a
register that does not depend on the beat being offered in its cycle.

2. Clock, reset and modes
=========================

The block has one clock, ``clk``, at 1.176 ns in the functional and BIST
modes and 10 ns in scan shift, and no asynchronous crossing. ``rst_n`` is
synchronous and active low, and must be held low for at least 4 cycles.
``in_ready`` rises about 262 cycles after the release, once every lane has
cleared its hash-head table, and a source must wait for it rather than count
cycles. ``test_mode`` and ``mbist_mode`` are static and change only while
``rst_n`` is low. The modes are given in the following table.

==============  ============  ===========  ==========  =============
Mode            Clock period  test_mode    scan_en     mbist_mode
==============  ============  ===========  ==========  =============
``func``        1.176 ns      0            0           0
``scan_shift``  10 ns         1            1           0
``mbist``       1.176 ns      0            0           1
==============  ============  ===========  ==========  =============

3. Test
=======

The block has ten scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains
``2L`` and ``2L+1`` run through lane L and chains 8 and 9 through the top.
The chains use the kit's scan flops, which have an inverting output, so a
chain inverts once for each flop. Memory BIST starts when ``mbist_start`` is
high for one cycle in ``mbist`` mode, and ``mbist_done`` rises about 2,570
cycles later. ``mbist_fail`` holds one flag for each SRAM: bit ``2L`` for the
history window of lane L, bit ``2L+1`` for its hash-head table, and bits 8
and 9 for the staging banks.

4. Physical
===========

The block is an L. The north-east quarter of its bounding box is left to
the neighbouring block, and no pin faces it. Records and test signals enter
on the west edge, and token beats leave on the south edge of the south-west
quarter. Signals are routed on M1 to M7. M8 and M9 carry power only, and the
supply enters at M9 from bumps on a 50 um pitch, alternating VDD and VSS.
The bump map is ``doc/bump_map.csv``, written by ``scripts/bump_map.py``. The
static drop budget is 3% per rail at 1.25 times the peak-workload power, of
which 0.5% is spent inside a lane and 1.9% in the top grid at the peak power.

5. Hand-off views
=================

The views are built from the repository by make. The targets are given in
the following table.

======================  =============================================  =================
View                    Target and file                                State
======================  =============================================  =================
Lane GDS, LEF, Liberty  ``make lane-views``, ``build/vac_lane/views``  built, signed off
Lane netlist, SPEF      ``make lane-final``, ``build/vac_lane``        built
Top netlist, DEF        ``make top-placed``, ``build/vac_top``         placed only
Top GDS, SPEF, SDC      top back end                                   open
Bump map                ``make top-bumps``, ``doc/bump_map.csv``       built
======================  =============================================  =================

The SRAM macros of the kit have no GDS and only a typical timing view. Their
layout is a black box in every GDS, and their timing carries a derate that
the Constraints document derives.
