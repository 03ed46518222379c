.. ============================================================================
.. 14_hold_at_cause.rst : hold cells cut at their causes, power recovery
.. ============================================================================

===================================================
Run 14: Hold Cells at Their Causes, Power Recovery
===================================================

Run 12 classed release 1.0's 9,098 hold buffers by the pin that each chain
ends on: 5,734 on scan inputs, 852 on flip-flop data inputs (815 of them on
the top's ingress beat registers), 2,099 on gate inputs and 412 on SRAM
pins, the gate inputs nearly all in front of SRAM pins. This run took each
class at its cause, added the flavour swap after routing, and ended in one
clean ``make signoff`` at commit ``c25fc90`` (29:42 on 8 threads). Both
levels gave SIGNOFF PASS, and seven of the eight own checks passed. The two
faults that the run showed are in section 7.

1. Scan inputs
==============

The chains were stitched by location, so they crossed from one clock-gate
branch to another hundreds of times, and each crossing carried the skew
between the branches, bought back by buffers. ``flow/scan_stitch.tcl`` now
groups the flops by clock net, shares the groups out over the chains in
equal lengths, and places a DLLx1 lockup latch, clocked by the launching
branch, at each change of branch: 23 in each lane and 25 at the top. The
latch opens while the clock is low, so the next flop sees the bit half a
cycle after the launching edge, and it adds no shift stage. On the first
build the hold buffers fell from 1,227 to 490 in the lane and from 4,190 to
2,010 at the top.

The chain's end then lay in the middle of the lane, and the lane's clock to
``scan_out`` took 480 ps, which bound the top at +64.2 ps in the flow. Each
chain now climbs through its western branches and comes down through its
eastern ones, so both ends lie near the scan pins, and the top read +75.4
ps.

2. SRAM inputs
==============

The SRAM clock pins leave the tree and get a buffer beside the leaf buffer
of the nearest ungated register. The wire from that buffer to the pin put
the SRAMs 3 to 17 ps behind the registers at FF, and placement's estimate
of it read up to 36 ps, against SRAM inputs that need about 50 ps of hold.
The buffer is now fed from the net one level above that leaf buffer. The
gate-input and SRAM-pin chains fell from 471 to 264 in the lane and from
627 to 9 at the top on one placement.

With the new chain order the lane's history SRAM buffer landed beside a
leaf buffer at a row end next to the macro, fed from one strap 4 um away,
and sign-off read:

.. code-block:: text

   fail drop/VDD: 1.2217 % (at most 0.5), 8.55 mV at _14350_ (48.708, 61.29)

The leaf buffer chosen now lies two strap pitches (10.8 um) clear of every
macro, and the SRAM buffer is centred under the nearest M5 strap. The
lane's drop is 0.46% (3.19 mV).

3. Ingress beat registers
=========================

The beat registers sit within 10 ps of the mean clock arrival. Their hold
from the record inputs counts from the early arrival at the reference
register of the input delays against their own late arrival, with the 5%
derates on both full clock paths and no common path credited, which costs
40 to 60 ps at SS. Feeding their clock gate one tree level early
(``TOP_EARLY_GATES``) clocked them 20 to 35 ps ahead of the mean and halved
their hold cells (270 against 533), but the spread of clock arrivals over
the top's registers rose to 62.8 ps in sign-off, over the 58.8 ps of the
own checks:

.. code-block:: text

   clock skew       top         62.8 ps      58.8 ps  FAIL     build/signoff/vac_top/report.json

The gate stays on its leaf, and the 533 cells on these registers are the
largest class left. Minimum input delay stays 0 and the hold uncertainty 8
ps.

4. Hold repair
==============

The router's hold repair also pads ends that meet the margin, against
coupling and variation that sign-off does not judge. At the top's global
routes it took 709 buffers to mend 5 ends. ``tools/hold_repair.tcl`` turns
the padding off. Ends then sat on the margin on estimated wires and lost up
to 4 ps in the lane and 8 ps at the top's input ports once extracted, so
the margins rose from 8 to 12 ps in the lane and from 10 to 16 ps at the
top. The kit's delay cells serve hold repair (run 13). No margin,
uncertainty or derate was lowered.

5. Power recovery
=================

After routing, ``flow/power_recover.tcl`` changes LVT and SLVT cells outside
the clock tree to their RVT twins in order of setup slack, keeping 75 ps of
setup in the flow mode (or the starting worst slack, where lower) and hold
no worse than before. The lane took 314 changes and the top 240. Leakage is
about a tenth of logic power at TT, so the gain is small: the lane's logic
power fell by 4.5 uW on run 10's lane. Downsizing by the router's power
recovery on global routes saved another 11 uW in the lane but lowered hold
from 8.3 to 8.0 ps in the flow, so it was left out.

6. Result
=========

The figures of release 1.0 (run 10) and of this run are given in the
following table. Power is the sign-off's at the peak workload at TT, and
logic power is the total less the macro power. The block counts four lanes
and the top.

============================  ============  ===========
Figure                        1.0 (run 10)  Run 14
============================  ============  ===========
Hold cells, lane (one copy)   1,227         150
Hold cells, top               4,190         555
Hold cells, block             9,098         1,155
Scan-input hold cells, block  5,734         37
Placed cells, lane            12,016        10,958
Placed cells, top             19,760        16,381
Cell area, lane               2,204.7 um2   2,125.4 um2
Cell area, top                3,055.1 um2   2,782.2 um2
Logic power, lane             2.369 mW      2.321 mW
Logic power, top              8.395 mW      8.046 mW
Logic power, block            17.870 mW     17.330 mW
Setup at SS, lane             +202.6 ps     +88.3 ps
Setup at SS, top              +92.1 ps      +88.3 ps
Setup at SS, flat             +76.0 ps      +75.1 ps
Hold at FF, lane              +7.5 ps       +12.7 ps
Hold at FF, top               +9.9 ps       +12.3 ps
Hold at FF, flat              +8.3 ps       +11.4 ps
Clock skew, top               23 ps         37.1 ps
============================  ============  ===========

The lane's hold cells now end on the history SRAM's write data (119) and
address (9) pins, and the top's on the ingress beat registers (533).

7. Faults found
===============

The top's scan check stopped on a CKINVDCx20 that setup repair had put on
the path from ``scan_in[4]`` to lane 2, which the trace did not follow:

.. code-block:: text

   check_scan top: ERROR build/checks/scan_top/top.v: chain from scan_in[4] stops at net scan_in[4] after 0 flops

With that inverter followed, all ten chains shift on the same netlists. The
floorplan check of CI did not follow the lockup latches either, and now
does.

``make compare-abstracts`` against release 1.0 found the lane's abstract
alike but 1,074 differences in the top's, whose pins were placed against the
netlist. The top's pins are now fixed at release 1.0's places
(``flow/vac_top_pin_places.tcl``), and run 15 rebuilds the top on them.
