.. ============================================================================
.. 12_baseline_1_0.rst : figures of release 1.0 for later comparison
.. ============================================================================

=================================
Run 12: Baseline of Release 1.0
=================================

Later builds are judged against the figures of release 1.0 that this record
gathers. They come from run 10 at commit ``aa69cf1``, whose databases the
release commit ``fd613b7`` took unchanged. The cells and hold buffers were
counted on run 10's databases, which were only read, with

.. code-block:: text

   make lane-cells top-cells CELLS_BUILD=/var/cache/abancay/run10 THREADS=4

which wrote its tables and reports under ``build/baseline``. The area, power
and slack figures are read from each level's run 10 sign-off report
(``report.json``, checks ``placement``, ``power`` and ``slack``).

1. Placed cells by origin
=========================

The placed cells of both levels after detailed placement and after routing
are given by origin in the following table (``reports/cell_origins.txt``).
The routed counts equal the sign-off's placed cells (12,016 and 19,760), and
the top's counts equal those of run 09, trial B, whose final netlist is byte
for byte that of run 10.

============================  =======  =======  =======  =======
Origin                        Lane,    Lane,    Top,     Top,
                              placed   routed   placed   routed
============================  =======  =======  =======  =======
Synthesized logic             5,402    5,391    6,867    6,863
Scan flip-flops               3,880    3,880    4,623    4,623
Clock tree                    0        491      0        487
Timing-driven placement       422      377      2,496    2,309
Setup repair                  308      321      231      312
Hold repair                   0        1,227    0        4,190
Design repair, slew and load  3        3        196      195
Design repair, wire length    0        0        0        0
Design repair, fanout         18       14       243      222
Port buffers                  312      312      559      559
Placed cells, without taps    10,345   12,016   15,215   19,760
Taps and end caps             1,046    1,046    7,216    7,216
Macros                        2        2        6        6
============================  =======  =======  =======  =======

2. Hold buffers
===============

Hold repair adds buffers named ``hold<N>`` (BUFx2 and BUFx4, and six BUFx3 at
the top), each driving a new net ``net<N>``. It adds no cell of any other
name, and the other cells that it changes are resized in place, which the
databases do not tell apart. The lane took 871 hold buffers at the clock
tree and 356 after global routing, and the top 2,190 and 2,000. The lane's
last 284 were added after hold was met, to pad 966 endpoints whose slack
the router takes as too narrow for coupling and variation. The route log
of the lane ends its hold repair with these lines, the padding notice
standing in place of the dots:

.. code-block:: text

   [INFO RSZ-0032] Inserted 67 hold buffers.
   [INFO RSZ-0033] No hold violations found.
   ...
   [INFO RSZ-0032] Inserted 284 hold buffers.

2.1 Classes
-----------

``scripts/hold_classes.py`` follows each hold buffer forward through the
repair and port buffers after it to the pin that its chain ends on, and
backward to the chain's start. The buffers by the class of that pin are
given in the following table (``reports/hold_classes.txt``). The block
column counts the four lane copies and the top. At the top, six chains end
on more than one pin (nine buffers) and are counted under the class of
most of their pins.

=====================  ======  =======  ======  =======  =====
Chain ends on          Lane    Lane     Top     Top      Block
                       chains  buffers  chains  buffers  buffers
=====================  ======  =======  ======  =======  =====
Scan input (SI)        753     753      2,092   2,722    5,734
Flip-flop data (D)     3       3        284     840      852
Gate input             165     439      215     343      2,099
SRAM pin               14      32       179     284      412
Lane pin               -       -        1       1        1
Output port            0       0        0       0        0
All                    935     1,227    2,771   4,190    9,098
=====================  ======  =======  ======  =======  =====

These counts agree in every class with the counts that were taken of the
release before this run. Run 09 gave 2,721 buffers on scan inputs, one
fewer than here. The extra one is ``hold8302``, which ends on the SI pin of
``u_ingress.pending0[2]``, the only SDFHx2 flip-flop with a hold buffer, so
a count over SDFHx1 flip-flops alone gives run 09's figure. Run 09's
counting script was not kept, so this cause is the likely one and is not
confirmed. Run 09's 798 data-input buffers are those of
``u_ingress.beat_data`` alone, out of the 840 of the table.

The gate-input chains end mostly on the SRAMs' input logic. In the lane,
237 end on ``INVx1/A`` and 198 on ``AO21x1/A1``, and every one of the 439
reaches an SRAM pin through that logic. At the top, 298 end on
``AO21x2/A1``, and 338 of the 343 reach a staging bank. Counted that way,
471 of the lane's buffers and 622 of the top's serve SRAM inputs.

2.2 Clock-gate branches
-----------------------

Each chain's launching and capturing registers are named by the clock gate
(ICGx1) whose gated clock reaches their CLK pin through the tree's buffers,
``ungated`` for the root tree, ``port``, ``sram`` or ``lane`` for a chain
that starts at an input port, a macro output or a lane output, and by the
set of these behind a chain that starts or ends in logic. The scan-input
buffers by branch are given in the following table.

==========================  ======  =====
Scan-input buffers          Lane    Top
==========================  ======  =====
Launch and capture differ   753     2,706
Same branch                 0       11
Launched from a port        0       5
==========================  ======  =====

Nearly every scan-input buffer is on a path from one clock gate's branch to
another's. In the lane, 537 of the 753 are captured by the FIFO entries
(``u_fifo.g_entry[*]``), and at the top 2,289 of the 2,722 by the packer's
slot registers. The leading pairs are:

.. code-block:: text

   u_queue.g_entry[2].u_gate.u_cell  u_queue.g_entry[3].u_gate.u_cell       44
   u_fifo.g_entry[0].u_gate.u_cell   u_fifo.g_entry[1].u_gate.u_cell        42
   u_packer.g_lane[0].u_slots.g_slot[0].u_gate.u_cell  u_packer.g_lane[0].u_slots.g_slot[1].u_gate.u_cell      242
   u_packer.g_lane[0].u_slots.g_slot[2].u_gate.u_cell  u_packer.g_lane[0].u_slots.g_slot[3].u_gate.u_cell      201
   u_packer.g_lane[2].u_slots.g_slot[2].u_gate.u_cell  u_packer.g_lane[2].u_slots.g_slot[3].u_gate.u_cell      175

At the top, 831 of the 840 data-input buffers have an input port behind
them, and 820 have the port alone. The ingress beat registers take 815 of
those (798 on ``u_ingress.beat_data``, 17 on ``u_ingress.beat_sid``), as
expected of registers that capture the input bus directly. The lane's three
data-input buffers sit behind its ports too, on ``u_queue.arrival``.

3. Area and utilization
=======================

The figures of the sign-off's placement check are given in the following
table. Sign-off takes the top's utilization over its rectangular core,
which includes the notch. Over the L's own core of 73,738 um2 the same
cells and macros give 50.99%, as the README and section 9 of the Floorplan
state.

====================  ============  ==============
Figure                ``vac_lane``  ``vac_top``
====================  ============  ==============
Die area              7,804.6 um2   100,134.3 um2
Core area             7,418.3 um2   98,771.9 um2
Standard-cell area    2,204.7 um2   3,055.1 um2
Macro area            1,755.6 um2   34,330.7 um2
Placed cells          12,016        19,760
Utilization           53.80%        38.06%
====================  ============  ==============

4. Power at the peak workload
=============================

Sign-off gives power on the run ``test=workload`` (3,433 ns) in mode
``func`` at TT:

.. code-block:: text

   total  15.24 mW on the run test=workload, mode func, corner TT
   total  84.26 mW on the run test=workload, mode func, corner TT
   each vac_lane counts with the 15.24 mW of its own run

The top counts each lane as a macro at the lane's own total, so its macro
power holds the four lanes (60.95 mW) and the two staging banks
(14.92 mW). Logic power is the total less the macro power, and the block's
logic power is four times the lane's plus the top's. The figures are given
in mW in the following table, with the block's leakage and clock taken the
same way.

=======================  ========  =======  =======
Figure                   Lane      Top      Block
=======================  ========  =======  =======
Total                    15.237    84.259   84.259
Macros                   12.868    75.864   -
Logic (total - macros)   2.369     8.395    17.870
Leakage                  0.262     0.262    1.310
Clock                    0.573     1.542    3.835
=======================  ========  =======  =======

The SRAM power is the specification's typical figure, so these are
estimates.

5. Slack by mode and corner
===========================

The worst setup and hold slack of each mode and corner, over register and
port paths as the sign-off's slack figures take them, is given in
picoseconds in the following table. ``mbist`` reads the same as ``func`` at
both levels.

==========  ======  =====  =====  =====  =====
Mode        Corner  Lane   Lane   Top    Top
                    setup  hold   setup  hold
==========  ======  =====  =====  =====  =====
func        SS      202.6  18.3   92.1   30.8
func        TT      482.6  16.0   242.5  18.7
func        FF      614.5  7.5    309.5  9.9
scan_shift  SS      4,639  18.3   4,541  30.8
scan_shift  TT      4,753  16.0   4,657  18.7
scan_shift  FF      4,816  7.5    4,724  9.9
mbist       SS      202.6  18.3   92.1   30.8
mbist       TT      482.6  16.0   242.5  18.7
mbist       FF      614.5  7.5    309.5  9.9
==========  ======  =====  =====  =====  =====

The worst paths are:

.. code-block:: text

   setup/func/SS  0.20261 ns (at least 0), candidate[64]$_DFF_P_/QN to result_deltas[40]$_DFF_P_/D
   hold/func/FF   0.007465 ns (at least 0), u_fifo.g_entry[11].value[19]$_DFF_P_/QN to u_fifo.g_entry[8].value[17]$_DFF_P_/SI
   setup/func/SS  0.092081 ns (at least 0), u_packer.g_lane[3].u_slots.write_index[0]$_DFF_P_/QN to u_packer.beat_data[105]$_DFF_P_/D
   hold/func/FF   0.009874 ns (at least 0), scan_in[1] to u_lane0/scan_in[1]

The lane's worst hold path is a scan path between two FIFO entries, which
is the class that holds most of its hold buffers.

6. Abstract comparison
======================

``make compare-abstracts BASELINE_VIEWS=DIR`` compares the hand-off
abstracts of both levels with those of an earlier hand-off through
``scripts/compare_lef.py``, which lists differences in outline, pins,
directions, layers and shapes and exits 1 on any. For release 1.0, ``DIR``
is run 10's hand-off folder. Run 10's abstracts compared with themselves
pass. A copy of the lane's abstract with ``clk`` moved, ``mbist_done`` made
an input and the outline grown failed with:

.. code-block:: text

   vac_lane: size 70.848 x 111.24 against 70.848 x 110.16
   vac_lane/clk: shape only in the first: M5 RECT 30.528 0 30.552 0.084
   vac_lane/clk: shape only in the second: M5 RECT 30.336 0 30.36 0.084
   vac_lane/mbist_done: direction INPUT against OUTPUT

7. Not run
==========

For this record ``make lane-cells`` and ``make top-cells`` were run only on
run 10's databases, and ``make compare-abstracts`` only on copies of run
10's abstracts. The sign-off was not run again, so every sign-off figure
here is run 10's.
