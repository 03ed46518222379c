.. ============================================================================
.. 15_clean_signoff_1_1.rst : clean sign-off and hand-off of release 1.1
.. ============================================================================

==============================================
Run 15: Clean Sign-off of Release 1.1
==============================================

Run 15 is one clean ``make signoff THREADS=8`` from a fresh checkout of
commit ``d15bc6a`` into an empty build folder. It builds both levels from
RTL to GDS with the changes of run 14 and the top's pins fixed at release
1.0's places, runs each level's whole sign-off with ``--record``, and then
the eight own checks. It took 33 min 40 s and ended with exit 0. The
hand-off (``make handoff``, 10 min 40 s), the cell accounting, the power
maps (``make power-maps POWER_RUN=15``), the BIST results
(``make bist-doc BIST_RUN=15``) and the README picture were then made on
the same build.

1. Sign-off
===========

The last lines of the two sign-off runs are:

.. code-block:: text

   SIGNOFF PASS vac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the own checks end with:

.. code-block:: text

   check_scan lane: PASS (2 chains, 0 failures)
   check_scan top: PASS (10 chains, 0 failures)
   check_targets: PASS (12 items, 0 failures)
   check_ir: PASS (0 failures)
   check_flat: PASS (6 sessions, 0 failures)
   bist_gate: PASS (16 runs in 31.0 s, results build/bist_gate)
   own checks passed

The worst paths are:

.. code-block:: text

   setup/func/SS 0.088298 ns (at least 0), compare_record[64]$_DFF_P_/QN to result_deltas[40]$_DFF_P_/D
   hold/func/FF 0.012654 ns (at least 0), u_fifo.g_entry[10].value[32]$_DFF_P_/QN to u_fifo.g_entry[10].value[30]$_DFF_P_/SI
   setup/func/SS 0.086569 ns (at least 0), u_packer.g_lane[1].u_slots.arrival$_DFF_P_/QN to u_packer.beat_data[102]$_DFF_P_/D
   hold/func/FF 0.01039 ns (at least 0), scan_in[9] to u_packer.g_lane[2].u_slots.g_slot[3].stored[101]$_DFF_P_/SI

The worst setup and hold slack of each mode and corner is given in
picoseconds in the following table. ``mbist`` reads the same as ``func`` at
both levels.

==========  ======  =====  =====  =====  =====  =====  =====
Mode        Corner  Lane   Lane   Top    Top    Flat   Flat
                    setup  hold   setup  hold   setup  hold
==========  ======  =====  =====  =====  =====  =====  =====
func        SS      88.3   15.5   86.6   32.5   75.1   22.8
func        TT      377.5  13.8   264.4  20.2   -      -
func        FF      427.9  12.7   334.4  10.4   315.6  8.6
scan_shift  SS      4,584  15.5   4,552  32.5   4,523  22.8
scan_shift  TT      4,716  13.8   4,678  20.2   -      -
scan_shift  FF      4,791  12.7   4,748  10.4   4,730  8.6
==========  ======  =====  =====  =====  =====  =====  =====

Every level and flat timing keep at least 59 ps of setup at SS, and hold at
FF is above release 1.0's at every level (lane +7.5, top +9.9, flat +8.3 ps).
Flat hold is 0.3 ps above it, the narrowest margin of the run.

2. Cells and hold cells
=======================

The placed cells by origin after routing (``make lane-cells top-cells``)
are given in the following table, beside release 1.0's (run 12).

============================  =======  =======  =======  =======
Origin                        Lane,    Lane,    Top,     Top,
                              1.0      1.1      1.0      1.1
============================  =======  =======  =======  =======
Synthesized logic             5,391    5,402    6,863    6,875
Scan flip-flops               3,880    3,880    4,623    4,623
Scan lockup latches           0        23       0        25
Clock tree                    491      454      487      522
Timing-driven placement       377      517      2,309    1,946
Setup repair                  321      105      312      665
Hold repair                   1,227    150      4,190    438
Design repair                 17       115      417      417
Port buffers                  312      312      559      561
Placed cells, without taps    12,016   10,958   19,760   16,072
============================  =======  =======  =======  =======

The hold cells by the pin that each chain ends on are given in the
following table. The block counts four lanes and the top.

==================  ======  ======  ======  =====  =======  =======
Chain ends on       Lane,   Lane,   Top,    Top,   Block,   Block,
                    1.0     1.1     1.0     1.1    1.0      1.1
==================  ======  ======  ======  =====  =======  =======
Scan input (SI)     753     4       2,722   18     5,734    34
Flip-flop data (D)  3       2       840     412    852      420
Gate input          439     16      343     1      2,099    65
SRAM pin            32      128     284     7      412      519
Lane pin            -       -       1       0      1        0
All                 1,227   150     4,190   438    9,098    1,038
==================  ======  ======  ======  =====  =======  =======

The block's hold cells fell by 88.6%, against the aim of at most 4,549, and
those on scan inputs by 99.4%, against the aim of 80%. The lane's cells are
now the kit's delay cells in front of the history SRAM's write-data and
address pins, where the margin of 12 ps asks for them, and the top's are
mostly on the ingress beat registers (run 14, section 3).

3. Area and power
=================

The figures of the sign-off's placement and power checks are given in the
following table. Power is at the peak workload (``test=workload``, func, TT),
and logic power is the total less the macro power. The top counts each lane
at its own total, so the block's logic power is four times the lane's plus
the top's.

=======================  ===========  ===========  ===========  ===========
Figure                   Lane, 1.0    Lane, 1.1    Top, 1.0     Top, 1.1
=======================  ===========  ===========  ===========  ===========
Cell area                2,204.7 um2  2,125.4 um2  3,055.1 um2  2,759.5 um2
Utilization (sign-off)   53.80%       52.73%       38.06%       37.76%
Total power              15.237 mW    15.190 mW    84.259 mW    83.689 mW
Macro power              12.868 mW    12.869 mW    75.864 mW    75.675 mW
Logic power              2.369 mW     2.321 mW     8.395 mW     8.014 mW
Leakage                  0.262 mW     0.261 mW     0.262 mW     0.261 mW
Clock                    0.573 mW     0.553 mW     1.542 mW     1.552 mW
=======================  ===========  ===========  ===========  ===========

The block's logic power is 17.299 mW, against 17.870 mW in release 1.0, or
0.571 mW (3.2%) less. Most of it comes from the hold buffers that are gone,
which switched with the flops that drive them. The SRAM power is the
specification's figure, so these are estimates.

4. Abstracts and boundary
=========================

``make compare-abstracts BASELINE_VIEWS=DIR``, with ``DIR`` the hand-off
folder of release 1.0 (run 10), gives:

.. code-block:: text

   compare_lef: PASS build/handoff/vac_lane/vac_lane.lef and .../vac_lane/vac_lane.lef: 1 macros, 316 pins and obstructions alike
   compare_lef: PASS build/handoff/vac_top/vac_top.lef and .../vac_top/vac_top.lef: 1 macros, 567 pins and obstructions alike

Every hand-off view was read back by its consumer (``check_handoff: PASS (0
failures)``). The top's timing model meets every port budget at every
corner, with the margins of the worst budgeted group given in the following
table, in ps. The Integration Notes, section 1.2, give the full figures.

======  ==========  ===========  ===========  ============
Corner  Input late  Input early  Output late  Output early
======  ==========  ===========  ===========  ============
SS      196.3       65.7         329.8        146.3
TT      343.7       47.9         417.6        100.0
FF      422.4       37.1         464.7        72.4
======  ==========  ===========  ===========  ============

5. Not run or open
==================

The downsizing trial of run 14 was not kept, and the ingress beat registers
keep their hold cells. The IR maps and drop tables are those of
``make power-maps POWER_RUN=15``, and the worst point, 13.61 mV on VSS at
``u_lane3`` at 1.25 times peak, is an estimate. The release runs
(``signoff run --release``) come after this record.
