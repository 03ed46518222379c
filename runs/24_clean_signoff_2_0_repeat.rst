.. ============================================================================
.. 24_clean_signoff_2_0_repeat.rst : clean sign-off of release 2.0
.. ============================================================================

=============================================
Run 24: Clean Sign-off of Release 2.0
=============================================

Run 24 repeats run 23 at commit ``759fa17``, which mends the scan check for
the gates on the lane chain ends. It is one clean ``make signoff THREADS=8``
from a fresh checkout into an empty build folder
(``/var/cache/abancay/run24``). It took 33 min 17 s on 8 threads (peak
10.3 GB) and ended with exit 0. The hand-off views, the drop maps and the
BIST results were made on the same build.

1. Sign-off
===========

The last lines of the two sign-off runs are:

.. code-block:: text

   SIGNOFF PASS vac_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The routed DEFs have the same sha256 as run 23's at commit ``11ed043``
(lane ``7541803ecc4bab73...``, top ``2997c4786ac9c9d7...``), so the two
builds are one layout. The figures of the sign-off runs are given in the
following table, against release 1.3 (run 19). Power is the sign-off's at
the peak workload at TT, and logic power is the total less the macros'.

==================================  ================  ================
Figure                              Release 1.3       Release 2.0
==================================  ================  ================
Period, func and mbist              1.176 ns          1.000 ns
Setup at SS, lane                   +143.7 ps         +109.0 ps
Setup at SS, top                    +120.0 ps         +60.9 ps
Hold at FF, lane                    +13.7 ps          +12.9 ps
Hold at FF, top                     +8.7 ps           +9.7 ps
Static drop at peak, lane           0.363%            0.449% (VSS)
Static drop at peak, top            1.105%            1.193% (VSS)
Clock insertion, lane / top         203.5 / 371.2 ps  192.5 / 321.5 ps
Clock skew, lane / top              21.8 / 27.0 ps    18.6 / 29.0 ps
Synthesized cells, lane / top       9,265 / 11,550    9,229 / 11,612
Logic power, lane                   2.393 mW          2.782 mW
Logic power, top                    8.114 mW          10.103 mW
Logic power, block                  17.69 mW          21.23 mW
Largest latency, bench              14 cycles         14 cycles
Records per cycle, workload         2.00              2.00
==================================  ================  ================

The top's worst setup path runs from ``in_sid[0]`` to ``in_ready`` through
a 59 ps delay cell that hold repair put on the port net for the ingress beat
registers, and the ``in_ready`` register is clocked about 50 ps ahead of
the reference register of the input delays. The top's hold is worst from
``scan_in[9]`` to the first flop of chain 9.

2. Own checks
=============

``make own-checks`` ended with:

.. code-block:: text

   check_scan lane: PASS (2 chains, 0 failures)
   check_scan top: PASS (10 chains, 0 failures)
   check_known rtl: PASS (0 unknown outputs shown, log build/checks/known_rtl/run.log)
   check_known netlist: PASS (0 unknown outputs shown, log build/checks/known_netlist/run.log)
   check_targets: PASS (18 items, 0 failures)
   check_ir: PASS (0 failures)
   check_flat: PASS (6 sessions, 0 failures)
   bist_gate: PASS (16 runs in 38.6 s, results build/bist_gate)
   worst reach          14.36 um (u_fifo.g_entry[8].value[98]$_DFF_P_), limit 15.0 um
   worst reach          22.09 um (u_ingress.g_port[0].port_sid[0]$_DFF_P_), limit 25.0 um
   own checks passed

Flat setup is +58.4 ps at SS and flat hold +10.8 ps at FF in every mode.
Both levels added drop at most 14.37 mV (2.05%) at 1.25 times peak, at
``u_lane3`` on VSS, against 21.0 mV. The utilization is 53.02% in the lane
and 50.66% over the L, and SLVT takes 1.47% of the lane's cells, 9.88% of the
top's and 3.79% of the block's. The gate-level BIST bench clocks at
1.176 ns, and its netlist simulation has no delays, so the period does not
change its result. The sign-off's ``gatesim`` runs the bench's ``mbist`` and
``mbist_fault`` runs at 1.000 ns on both levels' final netlists.

3. Against release 1.3
======================

The cells placed by origin are given in the following table, from ``make
lane-cells top-cells`` on this build and on run 19's (release 1.3 changed no
cell of 1.2).

================================  ================  ================
Origin (routed)                   Lane 1.3 / 2.0    Top 1.3 / 2.0
================================  ================  ================
Synthesized logic                 5,400 / 5,420     6,851 / 6,909
Scan flip-flops                   3,880 / 3,881     4,623 / 4,623
Spare cells                       165 / 154         220 / 231
Clock tree                        460 / 445         543 / 371
Timing-driven placement           510 / 534         2,284 / 2,006
Setup repair                      177 / 150         435 / 1,177
Hold repair                       3 / 89            623 / 736
Port buffers                      312 / 312         559 / 558
Placed cells, without taps        11,058 / 11,126   16,598 / 16,980
================================  ================  ================

The threshold mix of the placed cells is given in the following table,
counted from the routed DEFs with fill, decap and taps left out, as
``check-targets`` counts SLVT. The block counts four lanes and the top.

=====  ======================  ======================
Level  LVT, 1.3 / 2.0          SLVT, 1.3 / 2.0
=====  ======================  ======================
Lane   7.08% / 9.84%           0.38% / 1.47%
Top    4.73% / 5.98%           0.61% / 9.88%
Block  6.44% / 8.77%           0.44% / 3.79%
=====  ======================  ======================

Of the top's 1,678 SLVT cells, 371 are its clock tree buffers and 234 came
from synthesis. The rest were chosen by repair on the cones that it found
failing. No level was swapped to a threshold whole.

The hold buffers by the pin that their chain ends on are given in the
following table.

===================  ==============  ==============
Class                Lane 1.3 / 2.0  Top 1.3 / 2.0
===================  ==============  ==============
Scan input           1 / 1           25 / 116
Flip-flop data       2 / 0           531 / 504
Gate input           0 / 0           1 / 14
SRAM pin             0 / 88          65 / 101
Lane pin             0 / 0           1 / 1
All                  3 / 89          623 / 736
===================  ==============  ==============

The lane's SRAM buffers now stand at least two rows from their leaf buffer
(run 22), and hold repair put 82 buffers on the SRAMs' write data and 6 on
their address. The cause of the top's larger scan-input class was not
traced here; run 26 traces it.

The clock trees are given in the following table, from the tree stage's
report and the sign-off's mean arrival at SS.

=======  =================================  =================================
Level    Release 1.3                        Release 2.0
=======  =================================  =================================
Lane     6 levels, 458 buffers, 203.5 ps    5 levels, 443 buffers, 192.5 ps
Top      11 levels, 541 buffers, 371.2 ps   12 levels, 369 buffers, 321.5 ps
=======  =================================  =================================

The top's tree has one level more at its deepest and 172 buffers fewer, and
clocks its registers 49.7 ps sooner, because its SLVT buffers are faster
and drive larger clusters.

The block's logic power rose by 3.54 mW. It is split by cause as given in
the following table. The clock rate scales the dynamic part of release
1.3's logic power (17.69 mW less 1.31 mW of leakage) by 1.176, the
threshold mix is the change in leakage, and the rest is other. Of the rest,
the top's clock tree takes 0.50 mW beyond the rate (2.39 mW against 1.61 x
1.176 mW), the lanes' trees give back 0.27 mW, and repair and hold cells
take about 0.39 mW.

=====================  ==========
Cause                  Power
=====================  ==========
Clock rate             +2.88 mW
Threshold mix          +0.04 mW
Other                  +0.62 mW
All                    +3.54 mW
=====================  ==========

4. Not run
==========

The lock check is not applicable in a checkout outside the project's own
folder. The release runs of run 25 compare it.
