.. ============================================================================
.. 13_delay_cells.rst : the kit's delay cells in hold repair
.. ============================================================================

=============================
Run 13: Delay Cells for Hold
=============================

Hold repair of release 1.0 builds its chains from BUFx2 and BUFx4 alone,
because the kit's delay cells (HB1xp67 to HB4xp67) fall under the bar on
fractional-drive cells. This run lifts the bar around hold repair alone
(``HOLD_DELAY_CELLS``, now 1 by default) and compares both levels with and
without it. Every build was made one at a time with ``THREADS=4`` on the flow
of commit ``49be1ac``, each in a build folder of its own, from RTL through
``make lane-final lane-views`` or ``make top-final``. The two lane builds
have the same placed database, so every difference in the lane comes from
the clock tree stage on. The sign-off was not run.

1. Cells
========

All four delay cells exist in the R, L and SL libraries and LEF views of the
kit. The RVT cells, which hold repair chose, are compared with the two
buffers in the following table. Delays are the mean of rise and fall from
the NLDM tables at 20 ps input slew. The 2.88 fF column is a table point of
every cell. The 0.72 fF column is interpolated (extrapolated for the
buffers), and is close to the 0.69 fF median load of a hold buffer in the
routed lane, most of it the input pin that the buffer drives. The median
input slew of those buffers at FF is 18 ps. Access points are those
that the router's pin access found for one unflipped instance.

============  =======  =====  =========  =========  =========  ==========  =============
Cell          Area     Sites  Input cap  FF delay   SS delay   FF delay    Access points
              um2             FF, fF     2.88 fF    2.88 fF    per um2     A / Y
                                         ps         ps         at 0.72 fF
============  =======  =====  =========  =========  =========  ==========  =============
HB1xp67_R     0.0583   4      0.338      26.3       51.9       306         4 / 4
HB2xp67_R     0.0729   5      0.517      35.6       71.0       360         4 / 5
HB3xp67_R     0.0875   6      0.661      45.3       92.4       399         4 / 4
HB4xp67_R     0.1021   7      0.802      55.8       115.7      435         4 / 5
BUFx2_R       0.0729   5      0.577      19.9       36.4       226         4 / 6
BUFx4_R       0.1021   7      0.582      23.3       41.9       209         4 / 9
============  =======  =====  =========  =========  =========  ==========  =============

Every input pin is the same M1 strip on the first track with a short tab,
reached from two M2 tracks (three for HB4xp67). Every output pin is a strip
on the last track, reached from three M2 tracks, but the delay cells lack
the long M1 arms of the buffers' outputs, so they have fewer access points
along the top track. A delay cell gives 1.35 to 2.1 times the hold delay per
area of a buffer at FF, and its SS delay is about twice its FF delay,
against 1.8 times for the buffers, so it costs more setup slack for the same
hold repair.

2. Lane
=======

The figures of the lane are given in the following table. Slack and design
area are from the final report of the flow (functional mode). The stage
times are the wall times of the make targets. Repeated runs of the same build
spread by 2 to 3 s, so the two builds do not differ in run time.

=================================  ====================  ====================
Figure                             Buffers only          Delay cells allowed
=================================  ====================  ====================
Hold cells                         1,227                 1,089
Of which delay cells               0                     973 (822 HB1xp67)
Hold cell area                     95.78 um2             71.43 um2
Design area                        3,991 um2             3,966 um2
Setup slack, SS                    +192.4 ps             +126.8 ps
Hold slack, FF                     +8.3 ps               +8.1 ps
Global route overflow, final       0                     0
Detailed route violations          727 first, 0 final    735 first, 0 final
Detailed route CPU time            5.1 s                 6.3 s
Clock tree, route, finish stages   9.4 s, 8.5 s, 4.0 s   11.3 s, 10.1 s, 5.9 s
=================================  ====================  ====================

The setup loss is on seven hold cells that hold repair placed before the
address pins of the head SRAM (``u_head.u_macro``), each an HB1xp67. The
worst path now ends there:

.. code-block:: text

    76.9 1131.4 v hold1818/Y (HB1xp67_ASAP7_75t_R)
     0.7 1132.2 v u_head.u_macro/addr_in[2] (fakeram7_256x32)
   126.8   slack (MET)

In the build with buffers only, the same pin is driven by a BUFx4 with
57.9 ps and 227.4 ps of slack. No other hold cell of the trial has less than
300 ps of setup slack.

3. Top
======

The top's synthesis reads the lane's timing view, so a top built on the
trial lane differs from synthesis on. Four tops were therefore built, on the
views of either lane and with or without delay cells in the top's own hold
repair. Builds A and B share a placed database, and so do C and D. Build A
is release 1.0's flow and gives run 10's figures again. Build D is the flow
as it now stands. The figures are given in the following table, with the
cell counts from ``make top-cells`` and flat timing from ``check-flat``.

===============================  =========  =========  =========  =========
Build                            A          B          C          D
===============================  =========  =========  =========  =========
Lane hold repair                 buffers    buffers    delay      delay
Top hold repair                  buffers    delay      buffers    delay
Hold cells                       4,190      3,633      2,799      2,524
Of which delay cells             0          3,607      0          2,503
Hold cell area, um2              341.41     228.22     229.82     159.56
Placed cells, without taps       19,760     19,204     18,821     18,626
Design area, um2                 37,596     37,487     37,498     37,429
Setup slack, SS, ps              +76.0      +93.6      +63.4      +85.6
Hold slack, FF, ps               +9.2       +10.7      +9.2       +2.1
Flat setup, SS, ps               +76.0      +87.7      +63.4      +85.6
Flat hold, FF, ps                +8.3       +8.3       +8.1       +8.1
Edges over routing capacity      50         41         18         24
Route violations, first pass     1,360      1,522      1,440      1,454
Route violations, final          0          0          0          0
Detailed route CPU time, s       27.0       27.0       29.0       24.5
===============================  =========  =========  =========  =========

The edges over capacity are counted against the capacity that the layer
adjustment of the flow leaves, and every one of them still has free tracks.
On the same placement the delay cells take 13% fewer hold cells and 33% less
hold cell area (A to B), or 10% and 31% (C to D). The rest of the drop from
A to D comes from the changed placement of the top.

The worst hold path of build D runs from ``scan_in[9]`` through its port
buffer to the scan input of ``u_egress.out_data[51]``, with no hold cell.
Hold repair on global routes ended with +11.8 ps as its worst slack, so the
path met the 10 ps margin there, and extraction brought it to +2.1 ps. Timed
again on global routes of the routed database, it reads +14.6 ps. In build
C, repair on global routes had put two buffers on it, and a timing session
on the extracted databases gives +42.6 ps there against +1.3 ps in build D.
The path is therefore not slowed by a delay cell but was left alone by a
repair that ran differently. Flat timing does not report it as the worst
hold path.

4. Checks
=========

``check-scan-lane`` and ``check-scan-top`` passed on the routed netlists of
the trial lane and build D (2 and 10 chains). ``check-flat`` passed for all
four tops. Equivalence of the routed netlists, the other own checks and the
sign-off of either level were not run on the trial.

5. Decision
===========

Both levels route clean with the delay cells, with fewer hold cells and less
hold cell area on the same placement, so the flow takes them by default.
Against release 1.0 (A to D) the block has 1,666 fewer hold cells at the top
and 138 fewer in each lane. A whole sign-off of both levels is still needed
before a release is built this way. It must confirm the top's hold slack of
+2.1 ps and the lane's setup slack of +126.8 ps. ``HOLD_DELAY_CELLS=0``
builds release 1.0's hold repair again.
