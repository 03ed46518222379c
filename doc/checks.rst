.. ============================================================================
.. checks.rst : the project's own checks beside sign-off
.. ============================================================================

==========================
Abancay-VAC Own Checks
==========================

Abancay-VAC is signed off level by level: the lane partition ``vac_lane``
once, and the L-shaped top ``vac_top`` with the lane placed four times as
``u_lane0`` to ``u_lane3``. The sign-off command judges each level alone. The
checks described here cover what it leaves out: the scan chains, unknown
control outputs after reset, the routed targets of the floorplan and Vt mix,
the clock tree, the static drop of both levels together at 1.25 times peak
power, timing of the top with the lanes' own netlists and parasitics under it,
and memory BIST on the routed netlists.

Each check is a make target of ``flow/checks.mk``, and ``make own-checks``
runs all of them and names the ones that failed. Every check prints a table,
a ``FAIL`` line for each miss and a last line with its verdict, and keeps that
output in ``build/checks/NAME.txt``. A check that cannot read an input, finds
a section it cannot parse, or whose tool stops without its results, fails.

1. Targets
==========

The checks and their limits are given in the following table.

=======================  ============================  ====================================================
Target                   Script                        Limit
=======================  ============================  ====================================================
``check-scan-lane``      ``scripts/check_scan.py``     Every chain returns the pattern after exactly its
                                                       flop count, with the polarity of its inversions
``check-scan-top``       ``scripts/check_scan.py``     As above, for chains 0 to 9 through the lanes
``check-known-rtl``      ``scripts/check_known.py``    No control output unknown after reset
``check-known-netlist``  ``scripts/check_known.py``    As above, on the routed netlists
``check-targets``        ``scripts/check_targets.py``  Utilization, channels, SLVT share, skew, insertion,
                                                       setup floor of each level
``check-ir``             ``scripts/check_ir.py``       3% of the supply at 1.25 times peak, levels added
``check-flat``           ``scripts/check_flat.py``     Setup WNS of at least 50 ps at SS and 0 at FF,
                                                       hold WNS of at least 0, in every mode
``bist-gate``            ``scripts/bist_gate.py``      Every BIST engine passes on the routed netlists,
                                                       and a planted fault raises its own macro's flag
                                                       and no other
``check-spares``         ``scripts/spare_table.py``    Every register within 15 um (lane) or 25 um (top)
                                                       of a spare group, from release 1.2. The table of
                                                       spare cells marks each one free or used
=======================  ============================  ====================================================

``make credit-checks`` runs the same checks on the databases of release
2.1 under ``build/eco``, with the changed lane's views and the sign-off
reports of the changed configurations. The metal-only change itself is held
to its base by ``scripts/eco_compare.py``, which the ECO route stage runs on
every level it changes: no component, pin, supply net or via definition may
differ from the base DEF, and no net outside the changed set may have other
pins or wires.

2. Scan Shift
=============

Every flip-flop is an SDFH cell, whose only output is QN, so each flop
inverts the chain. The lane has chains 0 and 1, and the top chains 8 and 9 of
its own, while chains 2L and 2L+1 at the top pass through lane L. The check
traces each chain in the netlist from ``scan_in[k]`` to ``scan_out[k]``
through SI and QN, buffers, inverters and lockup latches (D to Q), and across the lane instances by
the chain traced inside the lane. The flop count must equal the stitching
report (``reports/scan_chains.txt`` of each level), and the count of flops
and inverters gives the polarity that the simulation must show.

The testbench ``tb/vac_scan_tb.sv`` then holds ``test_mode`` and ``scan_en``
at 1 and shifts independent random bits into every chain for the longest
chain plus 512 cycles, from a random start state. It looks for the one delay
and polarity at which the last 256 bits out match the bits in. The run uses
Verilator on the routed lane netlist and on the top's routed netlist (its
placed netlist until that exists), with the lane's netlist under each lane
instance. The cell models are made from the kit's typical Liberty files with
Yosys (``read_liberty``), and fill, tap and decap cells are removed from a
copy of each netlist. The clock gate has no function in Liberty, so the
project's own model (``tb/models/ICGx1_ASAP7_75t_R.v``) is added. In shift,
``test_mode`` holds every clock gate open.

3. Four-State Reset
===================

The testbench ``tb/vac_known_tb.sv`` runs in the four-state simulator, where
every register starts unknown. Reset is held for 4 cycles, the minimum of the
specification, with all inputs known. From the rising edge of ``rst_n`` the
following outputs are read at every falling edge of ``clk`` and must be 0 or
1.

======================  =============================================
Level                   Outputs
======================  =============================================
``vac_top`` ports       ``in_ready``, ``out_valid``, ``mbist_done``,
                        ``mbist_fail``
Each lane's ports       ``rec_credit``, ``tok_valid``, ``tok_words``
======================  =============================================

The run covers 400 idle cycles (head initialisation and the initial credits),
two configuration packets and 300 beats of two records each, a drain of 200
cycles, and a second reset with ``mbist_mode`` at 1 followed by a BIST run of
2,700 cycles. It runs on the RTL and on the routed netlists of both levels,
with the same cell models as the scan check. The simulator is called through
``FOUR_STATE`` (``tools/simulate.sh``).

4. Routed Targets
=================

Utilization is taken as in the floorplan check, whose readers and definition
``check_targets.py`` imports: standard-cell area with taps, without fill and
decap, plus macro area, over the core. At the top each lane counts as a macro
and the core is the L. The outlines are sized for the target on the routed
design, so a level passes from two points below its target up to the target.
The other limits are given in the following table.

=====================  ==========  ===============================================
Figure                 Limit       Source
=====================  ==========  ===============================================
Utilization, lane      52 to 54%   routed DEF
Utilization, top       50 to 52%   routed DEF
Lane channel           12 um       routed DEF of the top, both pairs of lanes
SLVT share             28%         routed DEFs, per level and for the whole block
                                   (four lanes and the top), fill, decap and taps
                                   left out
Clock skew             50.0 ps     ``clock_skew_ns`` of each level's sign-off run
Insertion delay        333.3 ps    ``clock_latency_ns`` of each sign-off run
Setup at SS            50.0 ps     ``setup_slack_MODE_SS_ns`` of each sign-off run,
                       at least    in every mode
=====================  ==========  ===============================================

The specification sets no limit on skew or insertion delay, so these two are
the project's own. Every register of a level is held within 5% of the period
of the others, the share that sign-off allows port registers around the mean
arrival, so that budgets counted from the mean hold at every register.
Insertion is held to a third of the period, where the 5% early and late
derates on unshared clock paths cost about a tenth of it, near the setup
uncertainty. At 1,000 ps these are 50.0 ps and 333.3 ps, against 58.8 ps and
400 ps at the 1,176 ps of releases 1.0 to 1.3. Setup slack at SS is held to
the 50 ps floor of release 2.0, 5% of the period, at each level in every
mode, and flat timing holds the same floor. Note that the top's figures
count only its own registers. A
sign-off figure is used only when the run's ``report.json`` records the
current DEF of that level by its checksum. No SDC in ``constraints/`` sets a
slew limit on clock paths, so clock-pin slew is not judged here.

5. Static Drop at 1.25 Times Peak
=================================

The sign-off's ir check solves each level at the power of the peak workload
and writes the voltage of every instance terminal (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` under each level's sign-off run). The check reads these
results and does not solve again. Because the static drop is linear in the
load current, every point is scaled by 1.25. A lane's drop adds to the top's
drop at that lane's supply pins, so at each lane instance the check adds the
lane's worst drop to the top's worst drop among that instance's terminals.
The top's own worst point stands alone. The top's result holds one terminal
for each lane instance, where sign-off draws that lane's power.

The limit is 3% of the supply that the sign-off solved at, which the check
takes from the figures ``ir_drop_mv`` and ``ir_drop_pct`` of the report. The
sign-off solves at the typical corner, 0.70 V, so the limit is 21.0 mV (at
0.63 V it would be 18.9 mV). Both results must be of the current DEFs, by
checksum, and the worst point of each voltage file must equal the report's
``ir_drop_mv``.

The map for hand-off is written to ``build/checks/ir``: ``ir_map.csv`` with
every point of the top and of each lane placed in the top (drop in mV at 1.25
times peak), and ``ir_map_VDD.png`` and ``ir_map_VSS.png``, drawn with
KLayout in ten bands from 0 to the limit and a colour for points over it.

6. Flat Timing
==============

The top's routed netlist is linked hierarchically with the lane's routed
netlist under each lane instance, the top's SPEF is read, and the lane's SPEF
is read once for each instance with ``read_spef -path``. The session reads
``vac_top.MODE.sdc`` for each of ``func``, ``scan_shift`` and ``mbist``, at
SS and at FF, one session for each mode and corner, through ``LAYOUT``. The
top's constraints derate only the staging banks, so the session gives the
lanes' SRAMs the derates of the lane's constraints. Every driven net with a
load must carry parasitics. Drivers with no load (unused carry outputs of
adders) are counted apart and not judged. A missing top SPEF lets the run go
on with the top's nets unannotated, and the check fails.

The port budgets in the top's constraints count from the mean clock arrival
at the registers, which in a flat session would take in the lanes'
registers. No port reaches a lane register, and the tree clocks the lanes'
registers about 45 ps after the top's at 1 GHz, so the session sets the port
delays again from the top register nearest the mean arrival of the top's
own registers, as the top's sign-off does.

7. BIST on the Routed Netlists
==============================

``make bist-gate`` simulates the routed netlist of the lane alone and of the
top with the lane's netlist under each lane, with the kit's cell models and
the SRAM models. Each level runs once clean and once for each macro with one
fault planted (a stuck bit at its own word and bit), and the top is started
and read through its test access ports only. The faults are listed in
``tests/cases/bist_gate_faults.txt``. Every run must end with
``mbist_done`` within the cycle bound, with no flag or done unknown after
reset, and with exactly the planted macro's flag raised. The procedure and
results are given in the Abancay-VAC Memory BIST on the Routed Netlists
document, which ``make bist-doc`` generates.

8. Results
==========

The results on the build of run 27 are given in the following table. They
hold for release 2.0 (``make own-checks``) and release 2.1 (``make
credit-checks``), which gave the same figures but where a row names one
release. Run 24 gave the same figures for release 2.0.

=======================  =======  ==============================================================
Check                    Result   Figures (run 27)
=======================  =======  ==============================================================
``check-scan-lane``      PASS     two chains of 1,947 and 1,948 flops, each shifted after
                                  exactly its length
``check-scan-top``       PASS     all ten chains, 8 and 9 with 2,322 flops each
``check-known-rtl``      PASS     no unknown control output after reset
``check-known-netlist``  PASS     no unknown control output on the routed netlists
``check-targets``        PASS     utilization 53.02% (lane), 50.66% (top); channels 10.368 um;
                                  SLVT 1.47% (lane), 9.88% (top), 3.79% (block); setup at SS
                                  +109.0 ps (lane), +60.9 ps (top) in func and mbist; skew
                                  18.6 ps (lane), 29.0 ps (top); insertion 192.5 ps (lane),
                                  321.5 ps (top)
``check-ir``             PASS     worst 14.374 mV (release 2.0) and 14.375 mV (release 2.1) at
                                  1.25 times peak at ``u_lane3`` (VSS), against 21.0 mV
``check-flat``           PASS     setup func SS +58.4 ps, hold FF +10.8 ps, every mode met
``bist-gate``            PASS     16 runs, every engine passes and every planted fault raises
                                  its own flag only
``check-spares``         PASS     14 lane groups, every register within 14.36 um; 21 top
                                  groups, within 22.09 um. 126 of 126 lane spare gates free
                                  in release 2.0, 125 in release 2.1, and every spare flop
                                  and top spare free in both
=======================  =======  ==============================================================

In run 23, the same build at commit ``11ed043``, ``check-scan-top`` stopped
at the first gate on a lane chain end, which its trace did not pass yet
(Implementation Runs, run 23).

In run 18 ``check-flat`` failed on release 1.2, because it counted the 720
open outputs of the spare gates as drivers without parasitics, although
every slack was met (Implementation Runs, run 18). The hand-off read-back failed the same way.
Both now count an output with no net with the drivers that have no load.

In run 14 ``check-scan-top`` stopped on a CKINVDCx20 inverter that setup
repair had put on a path from ``scan_in[4]``, which the trace did not yet
follow, and ``check-targets`` failed in a trial that clocked the ingress beat
registers a tree level early (top skew 62.8 ps against 58.8 ps).

Run 06 failed ``check-targets`` with a top utilization of 52.03% over the L
on the 315.90 um outline. The results on the first routed top (run 05) were
a top utilization of 52.62%, flat setup func SS -171.9 ps (TNS
-11,087.6 ps) and mbist SS -171.4 ps.

The flat setup miss of run 05 was a path from the top's ``mbist_mode`` register
(``u_test_access``) through 16 buffers and an inverter across the top to
``u_lane3``, and through the lane's SRAM wrappers to the address and
write-data pins of both SRAMs of lane 3 (192 endpoints, a few in lanes 0 and
2). The lane's input budget for ``mbist_mode`` is 420 ps, and the signal
reaches the pin of lane 3 about 800 ps after the clock at its register.
Neither level alone sees this path.

9. Failures Seen
================

Each check was run once on a bad input, made under ``build/checks/bad`` or
a scratch folder, and failed as given in the following table.

=======================  ===============================================  ==================================================
Check                    Bad input                                        Output
=======================  ===============================================  ==================================================
``check-scan-lane``      Lane netlist with the ``scan_en`` input buffer   ``FAIL chain 0: no pattern arrives at scan_out[0]``
                         fed from ``mbist_mode``                          and the same for chain 1
``check-scan-lane``      A netlist path that does not exist               ``ERROR cannot read ...: No such file or directory``
``check-scan-lane``      The lane with lockup latches, traced without     ``ERROR ...: chain from scan_in[0] stops at net
                         passing them                                     _03272_ after 133 flops``
``check-scan-top``       The top of run 14, whose chain from              ``ERROR ...: chain from scan_in[4] stops at net
                         ``scan_in[4]`` passes a CKINVDCx20, traced       scan_in[4] after 0 flops``
                         without it
``check-scan-top``       Run 23's routed top with the scan_en input of    ``ERROR ...: chain from scan_in[0] stops at net
                         the gate on lane 0's first chain end tied to     _04789_ after 1947 flops``
                         ``test_mode``
``check-known-rtl``      ``vac_lane.sv`` without the reset of             ``UNKNOWN u_lane0.rec_credit = x in idle after
                         ``credit_backlog``                               reset, edge 4 after reset`` for all four lanes,
                                                                          then ``KNOWN FAIL in_ready stays 0 for 1000
                                                                          cycles in traffic``
``check-targets``        The routed top as built                          ``FAIL utilization of the top: 52.62% against 50
                                                                          to 52%``
``check-targets``        A sign-off report of an older lane DEF           ``FAIL clock skew of the lane: ... was run on an
                                                                          older build/vac_lane/final.def``
``check-targets``        No top layout and no sign-off runs               ``FAIL utilization of the top: cannot read
                                                                          build/vac_top/final.def``, and a line for each
                                                                          figure that needs them
``check-ir``             A made-up top result with 14.6 mV at the pins    ``FAIL VDD at u_lane3: 21.272 mV at 1.25 times
                         of ``u_lane3``, 14.6 mV worst on its own         peak, over 21.00 mV``, while the top alone reads
                                                                          18.25 mV
``check-ir``             No top sign-off run                              ``ERROR no sign-off IR result for the top: ...
                                                                          report.json is missing or unreadable``
``check-flat``           The routed design as built                       ``FAIL setup func SS: WNS -171.9 ps``
``check-flat``           Run 22's databases with the floor at 100 ps      ``FAIL setup func SS: WNS 45.3 ps under 100.0 ps``
                         and the lanes' mean as the port reference        and the same for mbist
``check-flat``           Run 24's databases with the floor at 100 ps      ``FAIL setup func SS: WNS 58.4 ps under 100.0 ps``
                         and the top's port reference                     and the same for mbist
``check-targets``        A copy of the lane's sign-off report with         ``FAIL setup func of the lane: 30.0 ps against
                         ``setup_slack_func_SS_ns`` set to 0.030           50.0 ps``
``check-flat``           No top SPEF                                      ``FAIL ... is missing: the top's nets are timed
                                                                          without parasitics``, although every slack met
``bist-gate``            The top netlist with the test access unit's      The fault runs of lane 1's two macros fail, 14
                         ``mbist_fail[2]`` and ``[3]`` inputs swapped     runs pass, and make stops
``bist-gate``            No lane netlist                                  ``the lane netlist build/vac_lane/final.v is
                                                                          missing``
``check-spares``         The routed lane of run 17 with a 10 um limit     ``FAIL: a register lies beyond the reach of every
                                                                          spare group`` (worst 14.42 um)
``top-check``            The placed top with the scan_en input of the     ``FAIL u_lane0/scan_out[0] does not reach port
                         gate on lane 0's first chain end moved to the    scan_out[0]``
                         other chain end
``eco_compare.py``       The changed lane's DEF with one flop moved one   ``components ... 1 differ``, ``nets ... 1 differ
                         site and one held M2 segment lengthened by       outside the changed set``, two FAIL lines, exit 1
                         18 nm
=======================  ===============================================  ==================================================

10. Not Checked
===============

Clock-pin slew is not measured, since no constraint limits it. The four-state
run checks only the listed control outputs, and data outputs may stay unknown
where the data was never written. The scan check shifts only: capture is not
simulated. The flat timing reads the flow's SPEF of each level, not the
sign-off's own extraction.
