.. ============================================================================
.. 02_lane_placed.rst : lane floorplan and placement
.. ============================================================================

============================
Run 02: Lane Placed at SS
============================

The lane was floorplanned from its own netlist (9,218 cells) with the core
sized for 54% on the routed design: synthesized cell area 1,684.6 um2, scan
flop growth 282.8 um2, 13% for tree, repair and taps, and 1,755.6 um2 of
macros give 7,368 um2 of core. The die is 70.848 x 110.160 um, 68 um wide so
that two lanes and a channel fit a quarter of the top. Both SRAMs stand on the
north edge with their pins facing the logic, and all 313 pins are on the south
edge.

After the scan swap, global placement, stitching of two chains (1,939 and
1,940 flops) and detailed placement, timing at SS with ideal clocks, derates
and uncertainty was as follows.

===============================  ==========
Figure                           Value
===============================  ==========
Setup WNS (func, SS)             +126.6 ps
Setup TNS                        0
Hold WNS (func, SS)              +45.0 ps
Utilization (plan's definition)  51.8%
===============================  ==========

The worst paths run from the candidate register through the 32-bit subtract
of the near compare to the delta result (126.6 to 141 ps of slack). The lane
loop from the head table's output to the history window's address has
+138.9 ps. The placed netlist was proved equal to the RTL, and the early
sign-off passed lock, placement, constrained, exceptions and sdc. No RTL
change was needed for timing.
