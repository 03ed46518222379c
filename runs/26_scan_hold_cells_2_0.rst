.. ============================================================================
.. 26_scan_hold_cells_2_0.rst : causes of two kinds of hold cell in release 2.0
.. ============================================================================

=======================================================
Run 26: Scan-Input Hold Cells and the in_sid Delay Cell
=======================================================

Run 26 traces two findings of run 24 on release 2.0's routed top: the 116
hold cells on the top's scan inputs, against 25 in release 1.3, and the
59 ps delay cell on the ``in_sid[0]`` port net, which sits on the top's
worst setup path (+60.9 ps). It changes no RTL, constraint, flow setting or
layout of release 2.0, so ``runs/signoff.csv`` does not change.

``make top-probes THREADS=4`` was run at commit ``2e27c0e`` on run 24's
build, whose routed DEFs have run 24's digests (lane ``7541803e...``, top
``2997c478...``), with the sign-off's own parasitics of that build. The
release 1.3 hop table was made by the same ``scripts/scan_hops.tcl`` on run
19's sign-off layout of release 1.3 (the routed top of the metal-only
change), its FF parasitics and the lane's FF view of release 1.3, from a
copy of release 1.3's ``constraints/`` (commit ``95505a8``), and read in
beside this build's tables:

.. code-block:: text

   git archive 95505a8 constraints | tar -x -C SCRATCH && cd SCRATCH
   PROBE_DEF=RUN19/release/vac_top_hash_off/layout/final.def PROBE_CORNER=FF \
     PROBE_BLOCK_LEFS=RUN19/handoff_hash_off/vac_lane/vac_lane.lef \
     PROBE_BLOCK_LIBS=RUN19/handoff_hash_off/vac_lane/vac_lane_FF.lib \
     PROBE_SPEF=RUN19/release/vac_top_hash_off/parasitics/FF.spef \
     PROBE_SDC="constraints/vac_top.flow.sdc constraints/vac_top.drivers.sdc" \
     HOPS_HOLD_UNCERTAINTY=8 HOPS_OUT=build/probes/scan_hops_1_3.tsv \
     $(PROBE_TIMER) scripts/scan_hops.tcl
   make top-probes PROBE_BASELINE="release 1.3=build/probes/scan_hops_1_3.tsv,RUN19/release/vac_top_hash_off/timing/scan_shift/FF/sta.tsv"

with ``RUN19`` the build of run 19, paths made absolute and ``PROBE_TIMER``
as ``tools/tools.mk`` defines it. The probes and their report are described
in ``flow/probes.mk``.

1. The hop table against sign-off
=================================

A hop is a scan input (SI) with the register or port behind the cells on
its net. The probe times each one in the flow mode at FF, where ``scan_en``
and ``test_mode`` are free, because the timer passes no rising edge through
a clock gate whose SE input is held at 1. Its slacks are the sign-off's of
``scan_shift`` at FF:

.. code-block:: text

   release 1.3: 4602 of 4643 hops within 0.05 ps of the sign-off's hold slack
   release 1.3:   16 flip-flop hops apart, by up to 2.20 ps
   release 1.3:   25 lockup latch hops apart, by up to 4412.01 ps
   as built: 4607 of 4644 hops within 0.05 ps of the sign-off's hold slack
   as built:   12 flip-flop hops apart, by up to 2.17 ps
   as built:   25 lockup latch hops apart, by up to 4502.18 ps

A lockup latch is open for half the period, which is 1 ns in the flow mode
and 10 ns in ``scan_shift``, so its hops differ by about 4.5 ns. Each hop
starts where the sign-off's starts.

2. Hold cells by clock-gate branch
==================================

The report sums the hops by the clock-gate branch of launch and capture,
with mean figures in ps. ``launch`` is the launch clock's early arrival,
``capt`` the capture clock's late one, ``crpr`` the clock reconvergence
pessimism, ``skew`` the capture's arrival less the pessimism and the
launch's, ``c-q`` the launch's clock-to-output, ``intr`` the intrinsic slack
(the hold slack with the launch pin wired straight to SI, with no cell or
wire delay) and ``<mrg`` the count of hops whose intrinsic slack lies under
the top's hold margin of 16 ps in repair:

.. code-block:: text

   release 1.3: hops by launch and capture branch, most hold cells first
   branch                                 hops padded cells launch  capt crpr skew  c-q hold  intr   min <mrg
   ungated                                 217     13    13  204.1 233.0 26.0  3.0 39.9  4.6  24.4  -9.5   28
   u_packer.g_lane[3].u_slots.g_slot[2]..  162      4     4  207.7 239.8 30.5  1.6 38.6  6.6  22.4  13.1    4
   u_packer.g_lane[3].u_slots.g_slot[3]..  162      3     3  207.4 239.4 30.4  1.7 38.9  6.5  22.7  13.8    3
   u_egress.u_third_gate.u_cell            255      2     2  202.2 232.6 28.9  1.5 37.4  6.6  21.3  14.1    2
   port > u_ingress.u_beat_gate.u_cell       1      0     0      - 231.4    -    -    -  2.1 -38.6 -38.6    1
   u_egress.u_head_gate.u_cell             255      0     0  199.7 230.0 29.0  1.3 37.7  6.0  22.4  17.5    0
   release 1.3: 25 hold cells on 25 of 4643 hops; 44 hops have an intrinsic slack under 16 ps, 4 under 0

   as built: hops by launch and capture branch, most hold cells first
   u_egress.u_head_gate.u_cell             255    102   102  189.2 217.4 27.5  0.8 29.8  5.6  15.4  10.4  139
   ungated                                 218      9     9  198.3 225.5 23.9  3.3 39.0  4.1  23.6  -4.2   23
   u_packer.g_lane[3].u_slots.g_slot[3]..  162      3     3  191.3 220.2 27.8  1.1 37.5  6.3  22.1  12.2    3
   port > u_ingress.u_beat_gate.u_cell       1      1     2      - 218.2    -    -    -  8.0 -43.0 -43.0    1
   as built: 116 hold cells on 115 of 4644 hops; 167 hops have an intrinsic slack under 16 ps, 6 under 0

(Release 1.3's three packer branches with one cell each are left out here;
the report in ``build/probes/scan_hops.txt`` lists them.) The 116 cells are
run 24's scan-input class: 102 on the branch of ``u_egress.u_head_gate``, 9
on ungated registers, 3 on one packer slot and 2 on the hop from
``scan_in[8]`` to ``u_ingress.beat_sid[3]``.

3. Cause of the head gate's 102 cells
=====================================

The head gate clocks the 256 ``out_data`` registers, 255 of whose hops lie
within its branch. The chain from ``scan_in[8]`` links them at its end
(padded hops 2084 to 2321 of 2322, ending at ``out_data[96]``, the register
nearest ``scan_out[8]``). In release 1.3 the same chain also ends among them
(at ``out_data[81]``), and their branch had no cell. The hop into ``out_data[144]`` reads as follows in the hop tables of both
releases:

.. code-block:: text

   hop into out_data[144]                  launch clock  capture clock  CRPR   hold  launch pin  required  slack
   release 1.3, from out_data[181], RVT    199.74        229.61         26.02  5.47  238.79      217.07    21.89
   release 2.0, from out_data[204], LVT,   189.05        217.44         24.78  5.61  217.10      206.27    26.22
     one HB1xp67 on the SI net

and sign-off gives the same hop of release 2.0 as
``slack min hold 0 0.026222 u_egress.out_data[144]$_DFF_P_/SI
u_egress.out_data[204]$_DFF_P_/QN``. The clock arrivals differ by 3.6 ps
after the pessimism in release 2.0 and by 3.9 ps in release 1.3. Over the
branch, the SLVT tree clocks launch and capture about 10.5 and 12.6 ps
sooner than release 1.3's, which moves both ends of each hop alike. The
launch's clock-to-output is 28.05 ps in release 2.0 and 39.05 ps in release
1.3.

The cause is the threshold of the ``out_data`` registers. Synthesis maps all
256 of them to LVT flip-flops at 1.000 ns (``DFFHQNx1_ASAP7_75t_L
\u_egress.out_data[7]$_DFF_P_`` in ``build/vac_top/synth/synth.v``), and
the scan swap keeps each flop's threshold. Over the branch the
clock-to-output at FF fell from 37.7 ps (RVT) to 29.8 ps on average, and
the intrinsic slack from 22.4 to 15.4 ps, under the margin of 16 ps at 139
of the 255 hops. Repair padded 102 of them, each with one HB1xp67 (96) or
BUFx2 (6). The other 37 have no cell and read 14.9 to 16.1 ps of hold slack
once extracted; the repair judged them on its own estimates at the tree
stage, which were not reproduced (section 6).

The parts of the top that release 2.0 changed around these hops were read,
and none explains them:

* Clock tree: the mean skew over the branch is 0.8 ps, against 1.3 ps in
  release 1.3. Of the 102 padded hops, 62 lie within one leaf cluster (mean
  skew 0.2 ps) and 40 across two (3.4 ps). The SLVT buffers and the clusters
  of up to 20 do not make these hops tighter.
* Chain order: both releases end the chain from ``scan_in[8]`` in the
  ``out_data`` registers, and the padded hops are 0.3 to 4.2 um long.
* Chain ends held near ``scan_out``: only the last hop of the chain moves
  with it.

Two scratch syntheses of the top, by its synthesis step
(``tools/synth.tcl``) in folders of their own, show that the clock period
makes the choice. With release 2.0's RTL and the constraints' period at 1.176 ns all
256 ``out_data`` registers are RVT; with release 1.3's ``vac_top_egress.sv``
at 1.000 ns they are LVT again. Sign-off does not need them fast: at SS in
``func`` their worst setup slack is +245.9 ps into their data pins and
+191.4 ps out of their clock pins (the latter to ``scan_out[8]`` from the
chain's last register), in ``regs_SS.tsv`` of the probes.
Nor does sign-off need the 102 cells: the smallest intrinsic slack of the
branch is +10.4 ps, above sign-off's limit of 0.

The threshold trial of the probe gives the 256 registers their RVT flop
(same footprint and pins, parasitics as extracted), without re-placement:

.. code-block:: text

   trial u_egress.out_data* R: hops by launch and capture branch
   u_egress.u_head_gate.u_cell             255    102   102  189.0 217.3 27.5  0.8 37.1  6.3  22.0  15.5    3

so 3 hops of the branch, not 139, lie under the margin. Setup at SS in
``func`` falls to +234.5 ps into the registers and +164.2 ps out of them
(``regs_trial_SS.tsv``).

The next base-layer release would give every flip-flop the RVT scan flop at
the scan swap, and leave a faster flavour to repair where a path needs it;
in release 2.0 that returns the ``out_data`` registers to RVT, and by the
trial about 99 of the 102 cells would not be placed.

4. The other scan-input cells
=============================

Of the 9 cells on ungated registers (13 in release 1.3), 4 sit on hops of
12.6 to 22.7 um across two leaf clusters with 18.8 to 23.0 ps of skew
(``credit_count[5]``, ``rec_cfg[3]``, ``u_staging.u_mbist.fold_a[26]`` and
``fold_b[23]``), and 5 on short hops (0.4 to 2.7 um, skew up to 3.8 ps)
launched by LVT or SLVT registers. The 3 packer cells sit on hops across two
clusters of one slot gate, with 4.1 to 6.1 ps.
The hop from ``scan_in[8]`` has an intrinsic slack of -43.0 ps (-38.6 ps in
release 1.3), from the minimum input delay of 0 at the reference register
against the late clock of the ingress beat gate; release 1.3 met it with its
port and slew buffers, release 2.0 with two BUFx2 hold cells. These classes
are alike in both releases, and no change is planned for them.

5. The delay cell on in_sid[0]
==============================

``hold6923`` (HB2xp67, 58.7 ps at SS on the path) is the only cell on the
port net of ``in_sid[0]``. Hold repair at the tree stage put it there, when
the port drove a single buffer ahead of every fork (``- in_sid[0] ( PIN
in_sid[0] ) ( hold6923 A )`` in ``build/vac_top/cts.def``). The port probe
gives each endpoint of the port with the cell as built and with its delay
set to 0:

.. code-block:: text

   endpoint                      setup at SS           hold at FF
                                 as built  without     as built  without
   u_ingress.in_ready/D            60.93    113.52       66.63     44.22
   u_ingress.beat_sid[0]/D        183.24    234.18       36.44     12.90
   u_ingress.pending0[0]/D        128.00    178.95       47.34     25.80
   u_ingress.pending0[1]/D        102.01    160.67       56.58     33.04
   u_ingress.pending0[2]/D        163.55    218.31       31.55     10.01
   u_ingress.pending0[3]/D        144.73    203.39       39.99     16.44

The ``in_ready`` register needs none of the cell's delay for hold (+44.2 ps
without it), and the registers that do (``beat_sid[0]`` +12.9 ps and
``pending0[2]`` +10.0 ps, under the margin of 16 ps) have over 200 ps of
setup slack without it. Moving the cell in front of the port's third
branch (``rebuffer5620/A``) gains ``in_ready`` only 4.1 ps, since that
branch feeds the ``in_ready`` cone too (``make top-probes
PROBE_PORT_MOVE='hold6923 rebuffer5620/A'``; the changed nets carry no wire
parasitics in the trial). The delay belongs behind the last fork to
``in_ready``: on the branches of ``beat_sid[0]``, where ``hold7798`` already
sits, and of ``pending0[2]``.

The next base-layer release would give each record input two drivers before
the top's hold repair, one for the ``in_ready`` cone and one for the
registers, and keep hold repair off the first. By the probe, the path from
``in_sid[0]`` to ``in_ready`` then gains 52.6 ps, to about +113.5 ps. The
top's worst setup path rises less, because the next ports into ``in_ready``
carry no hold cell (``cone_SS.tsv`` of the probe):

.. code-block:: text

   as_built, hold cells hold6923   u_ingress.in_ready$_SDFF_PP0_/D   in_sid[0]   60.93
   as_built, hold cells none       u_ingress.in_ready$_SDFF_PP0_/D   in_sid[5]   63.24
   as_built, hold cells none       u_ingress.in_ready$_SDFF_PP0_/D   in_cfg      70.23
   as_built, hold cells none       u_ingress.in_ready$_SDFF_PP0_/D   in_sid[1]   72.39

So the top's worst setup would rise from +60.9 ps to about +63.2 ps (from
``in_sid[5]``). The ``in_ready`` cone itself, and its register's clock
53.3 ps ahead of the port reference at SS (292.6 against 345.9 ps in run
24's setup report), then bound the top.

6. Not run or not read
======================

* The trials change the timing graph only: nothing is re-placed, re-routed
  or extracted, and no sign-off ran on them. The figures of sections 3 and
  5 for the next base layers are estimates from them.
* The port probe times ``func`` alone. Hold from ``in_sid[0]`` in
  ``scan_shift`` and ``mbist`` was not probed.
* The flow's own estimates at the tree stage, where the cells were placed,
  were not reproduced; the intrinsic slacks are from the routed top's
  extraction.
* Why synthesis picks LVT for the ``out_data`` registers at 1.000 ns was
  not read from synthesis itself; the two scratch runs show only that the
  period decides it.
* The lane's scan hops were not probed (run 24 counts one scan-input cell
  there).
