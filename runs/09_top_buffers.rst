.. ============================================================================
.. 09_top_buffers.rst : the top's placed cells by origin
.. ============================================================================

=============================
Run 09: Top Cells by Origin
=============================

The 11,556 cells that synthesis gives the top became 27,156 placed cells in
run 06b. ``make top-cells`` counts the cells of the placed and routed
databases by origin. The router names the cells that it adds by their
purpose, and the buffers of timing-driven placement, which carry the same
names as those of setup repair, are told apart by the globally placed
database. The counts of run 06b and of the top rebuilt on the 316.44 um
outline (trial B of this run, on the lane of commit ``efa9759``) are given in
the following table. Run 10 rebuilt both levels from a clean checkout and
gave the counts of trial B cell for cell.

============================  =======  =======
Origin                        Run 06b  Trial B
============================  =======  =======
Synthesized logic             6,961    6,863
Scan flip-flops               4,623    4,623
Clock tree                    491      487
Timing-driven placement       4,393    2,309
Setup repair                  281      312
Hold repair                   4,806    4,190
Design repair, slew and load  4,953    195
Design repair, wire length    87       0
Design repair, fanout         20       222
Port buffers                  541      559
Placed cells, without taps    27,156   19,760
Taps and end caps             7,203    7,216
============================  =======  =======

1. Buffers on the lane nets
===========================

In run 06b, 4,933 repair buffers stood on the nets of the lanes' pins.
``make top-cells`` names each lane pin's net with its buffers, its wire and
the reason for each buffer in ``reports/lane_nets.txt``. They are given by
pin group in the following table, with the wire of each net and
its buffers (the mean and the largest over the group).

============  ====  =======  =======  ======  ==============================================
Pins          Nets  Buffers  Mean um  Max um  Reason
============  ====  =======  =======  ======  ==============================================
``tok_data``  640   2,616    137      247     slew and load 1,318, placement 1,204, other 94
``rec_data``  512   1,424    92       248     slew and load 859, placement 467, other 98
``scan_en``   4     517      6,008    6,008   placement 332, slew and load 174, other 11
Other pins    96    376      -        -       mostly placement
============  ====  =======  =======  ======  ==============================================

The log of the route stage of run 06b gave the cause of the first column:

.. code-block:: text

   worst slack max 17.8
   [INFO RSZ-9972] Found 4973 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4967 buffers in 4865 nets.

The router's design repair cures crosstalk on every net into or over a
hardened block unless told otherwise, although the nets met timing by
17.8 ps before it, and no limit of the sign-off asks for the cure (the
sign-off's timing has no crosstalk term). The top now turns these cures off
(``tools/top_repair.tcl``). On the same outline, trial A kept them and trial
B did not. The figures of both are given in the following table, from the
flow's final report in functional mode.

===================================  ========  ========
Figure                               Trial A   Trial B
===================================  ========  ========
Buffers of the route stage's repair  4,690     9
Placed cells, without taps           25,915    19,760
Setup slack, SS                      +52.9 ps  +76.0 ps
Hold slack, FF                       +10.4 ps  +9.2 ps
Utilization over the L               51.71%    50.99%
===================================  ========  ========

In trial B, 1,913 repair buffers remain on the lane nets, 1,008 of them on
``tok_data``. Those nets have 490 to 630 ps of setup slack, so the buffers do
not serve timing. They come from the timing-driven global placement, which
holds slew and load on the 134 um mean net with four slot registers as its
loads. A trial without timing-driven placement (trial C) left 1,112 such
buffers to setup repair and added 1,128 to design repair for slew and load,
for the same total, so timing-driven placement was kept. The lane's pins are
in bit order along the south edge, as the top's buses are, and the slot
registers of each lane sit beside the packer's merge logic, which they feed
with four times as many nets as the lane feeds them, so neither pin order nor
register placement was changed.

2. Hold buffers
===============

Hold repair is now the largest origin. Of the 4,190 hold buffers of trial B,
2,721 lie on the scan inputs of flip-flops, 2,289 of them on the packer's
slot registers, whose slots have clock gates of their own, so that a chain
stitched by location crosses from branch to branch of the tree. Another 798
lie on the data inputs of the ingress beat registers, behind the top's input
ports. A trial with a hold margin of 5 ps instead of 10 ps (trial D) took
3,310 hold buffers, but the margin covers the difference between the top's
own timing and flat timing (run 05), so it was kept. Ordering the chains by
clock gate is left open.
