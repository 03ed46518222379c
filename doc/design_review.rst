.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

=========================
Abancay-VAC Design Review
=========================

1. Findings
===========

Every finding has one ID across the project, and each round of review
numbers its findings on from the last ID of the rounds before it: R1 to R15
in this section, R16 to R19 for the release 1.3 plan (section 3) and R20 to
R24 for the release 2.0 plan (section 4), and R25 after release 2.0
(section 5). Up to commit ``0c4d130`` sections
3 and 4 gave their findings the IDs R10 to R13 and R14 to R18, which clashed
with those of this section; they are R16 to R19 and R20 to R24 in that
order.

The plan of the block was reviewed before design work by reviewers who had
no part in it. They worked concrete cases through it and reported only faults
that they could show. Findings R1 to R9 come from the first review and R10 to
R13 from a second review of the changed plan. R14 and R15 were added from the
placed top's timing (run 03) and from flat timing (run 05). Every finding was
confirmed and the plan was changed for it. Testbench runs are named by their
plusarg (``+test=NAME``). The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two streams of repeated records give one-word exact tokens, one per
       cycle. A partial beat was written only after a cycle without a token,
       so the first token of a beat waited seven cycles and reached the
       staging store 19 cycles after acceptance.
     - High
     - A beat register that holds tokens is written at the next edge.
     - ``+test=exact_stream``, ``+test=mixed_sizes``
   * - R2
     - A configuration entry that raises the width from 4 to 16 starts at E2
       of the record ahead and changed that record's width, which then gave
       a 16-bit near token ahead of the configuration token. A flush
       overlapped the same way.
     - High
     - Every entry takes its width and enables when it starts. A flush acts
       after the insert of the record ahead.
     - ``+test=config_order``
   * - R3
     - Stream 0 fills slot 0 of five beats in a row while ``in_ready`` stays
       high. Lane 0 starts one every second cycle, so the fifth waits four
       cycles and is written 16 cycles after acceptance.
     - High
     - ``in_ready`` closes while a lane that the next beat may need is still
       busy (admission rule).
     - ``+test=lane_burst``
   * - R4
     - The latency figure came from the workload run only, whose evenly
       spread 3-word tokens avoid the cases of R1 and R3.
     - Medium
     - Every run with ``out_ready`` high prints its largest latency, and the
       goal bounds the largest over all runs.
     - Sign-off latency goal
   * - R5
     - Without BIST after power-up, a record whose bucket was never written
       reads an unknown head entry. The unknown reaches the history address,
       ``tok_words``, the staging write enable and ``out_valid``.
     - Medium
     - After reset every lane writes all head entries with zero, and
       ``in_ready`` stays low until all lanes are done.
     - ``+test=reset``, four-state simulation from reset
   * - R6
     - With ``out_ready`` low for one cycle during the peak workload, the
       read of beat k-2 meets the write of beat k in one bank at every later
       cycle.
     - Medium
     - The read wins and the packer holds its beat for one cycle, counted as
       backpressure.
     - ``+test=stalls`` (odd and even stall lengths)
   * - R7
     - The credit loops take four to five cycles, so one packer slot per lane
       carries one token every four cycles and halves the rate. The input
       queue loop is alike.
     - Medium
     - Four input-queue entries and four packer slots per lane.
     - ``+test=stalls``, ``+test=workload``
   * - R8
     - Sign-off allows 1.5 times the cell figure, so ceilings of 44,000 and
       24,000 became 66,000 and 36,000.
     - Medium
     - The limits set the size ratio to 1.0.
     - Sign-off size check
   * - R9
     - A lane sized at 54% from synthesized cells reaches 59 to 64% once scan
       flip-flops, the clock tree and repair buffers are added.
     - Medium
     - Utilization is measured on the routed design, and the outline is
       derived from the first full pass and fixed at RTL freeze.
     - ``make check-targets`` on the routed design (lane 53.80%, top 50.99%
       on the outline fixed at RTL freeze, run 10)
   * - R10
     - ``in_ready`` must be a register, but the stream IDs that decide
       whether a beat can be taken arrive late in the cycle.
     - High
     - The ``in_ready`` register is computed from the sids of the beat
       accepted at the same edge and from the lane state, which bounds the
       dispatch wait to 3 cycles.
     - ``+test=lane_burst``
   * - R11
     - The SRAMs have only a typical timing view, and a 10% derate does not
       cover their delay at SS, where the lane loop starts.
     - High
     - SRAM delays at SS are scaled by the SS/TT delay ratio of kit cells
       (FF/TT for hold).
     - The constraints
   * - R12
     - The top's IR analysis saw the lanes as blocks without load, so the
       drop at the top missed the current drawn by four lanes.
     - High
     - The top grid is loaded with each lane's power from the lane's own
       workload run, and the project's IR check fails if a lane draws zero.
     - Top sign-off ir (each lane at 15.24 mW) and ``make check-ir``, run 10
   * - R13
     - A stream of 5-word literals on four lanes brings two tokens per cycle
       that cannot share a beat, so tokens queue in the packer and latency
       grows past 15 with ``out_ready`` high.
     - Medium
     - Output saturation counts as backpressure. The testbench excludes
       records that its model shows delayed by saturation and prints their
       count.
     - ``+test=literals``
   * - R14
     - With a two-beat output buffer, full rate needed ``out_ready`` to decide
       the staging read in the same cycle, so the input reached the staging
       banks' address pins without a register, against the rule that every
       top input is captured in a register. The placed top showed it as its
       worst path.
     - Medium
     - The output buffer holds three beats and reserves room for each read
       without counting on a transfer, so ``out_ready`` acts on the buffer
       alone. D stays 3.
     - ``+test=stalls``, ``+test=workload``, placed top timing
   * - R15
     - The top's ``mbist_mode`` register reached lane 3 about 800 ps after
       its clock and went on unregistered into the select of every SRAM pin.
       Neither level's own sign-off times the whole path.
     - High
     - The lane registers ``mbist_mode``, which changes only in reset.
     - ``make check-flat``, run 05

2. Checked without finding
==========================

The reviews found no port conflict in the lane's SRAM schedule, and the
insert of a record is visible to the next record of the lane two cycles
later. The lane loop at SS keeps about 846 ps after the SRAM clock-to-output,
the address setup and the uncertainty, a figure taken before the SS scaling
of R11. The pin pitches on the lane's south
edge and on the top's west and south edges are wide against the M4 and M5
tracks. The IR split adds up to the limit, and the first estimate of power
density is about 1.1 W/mm2. The alternating bump pattern makes the bumps of
each rail sparse, so the top needs a dense M8 and M9 mesh.

3. Findings on the release 1.3 plan
===================================

The plan of releases 1.2 and 1.3 (spare cells, then hash off as a metal-only
change) was reviewed again against the released design. That round gave the
findings R16 to R19 of the following table. Run 17 is the trial of the
change on the candidate 1.2 databases, runs 18 and 19 the clean sign-offs of
both releases, and runs 20 and 21 the release records of 1.2 and 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The testbench fills the ignored bits of its configuration packets with
       random data, so about half of them set bit 9. On the hash-off RTL
       these packets turn hash off on and set header bit 7, which the port
       monitor rejects, while the bench's model still applies rules 1 and 3.
       Five of the twelve 1.2 runs fail that way on the patched RTL.
     - High
     - The bench's noise leaves bit 9 clear, its model and port monitor know
       the bit, and every 1.2 run stays and passes on the patched copy. A
       producer must drive bit 9 to 0 unless it wants hash off.
     - The twelve bench runs of release 1.3 on its patched RTL and on both
       changed netlists (run 21)
   * - R17
     - Decap cells added after routing break spacing rules and crowd the
       pins of the spare cells that the metal-only change needs.
     - Medium
     - Release 1.2 adds no decaps.
     - The 1.2 sign-off DRC and the 1.3 route and DRC (run 18)
   * - R18
     - The digest of the base layout rests on an exact rebuild that was never
       shown. The result can depend on the thread count, and the top's build
       takes the lane's Liberty by wildcard.
     - Medium
     - Release 1.2 records the DEF digests of two clean builds with their
       thread count and tool versions. The views of the changed lane go to a
       folder that the base build never reads.
     - The digests of two clean builds (runs 18 and 19), and the start
       digest check of the change (run 18)
   * - R19
     - A metal-only change leaves little room to repair timing, and a plain
       incremental route moves neighbouring nets and clock trunks.
     - Medium
     - Only the changed nets are routed, with every other net held. The
       change is tried once on the candidate 1.2 databases before 1.2 is
       released.
     - The trial (run 17) and the 1.3 sign-off with ``frozen``, flat timing
       and the top's boundary (runs 18, 19 and 21)

4. Findings on the release 2.0 plan
===================================

4.1 Findings
------------

The plan of release 2.0 (the 1 GHz grade, with hash off moved into the
source) was checked in round 3 of its review against the design of release
1.3. That round gave the findings R20 to R24 of the following table. Where a
finding is covered by a sign-off figure, the figure stands in the record of
run 24, the clean sign-off of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - With ``out_ready`` low, lane 0 queues a record R1, a configuration
       entry C that raises the width to 16 bits, and a record R2. A hash
       stored when R2 is queued uses the old width. A later near copy R4,
       hashed at width 16, then finds no candidate, and the lane emits a
       literal where the specification expects a near token.
     - High
     - A stored hash uses the width code and enables in force when the
       record starts, taken from a copy that is loaded when a configuration
       entry is queued. Release 2.0 stores no hash, because the lane met
       the floor without it (run 22), so the lane hashes each record when it
       starts, as before.
     - The lane's unit bench of entries queued behind a stall,
       ``vac_lane_stall_tb`` (Verification, section 8.3)
   * - R21
     - The plan counted a latency margin of two cycles for its RTL changes.
       The worst case without backpressure is 14 cycles against the
       specification's limit of 15, so the margin is one cycle.
     - Medium
     - At most one edge is added in total between acceptance and the
       staging write, and every RTL change states its cost in cycles.
     - ``bench_max_latency_max_cycles`` of 14 in the release 2.0 sign-off
       (run 24), with no cycle added by its RTL changes (run 22)
   * - R22
     - A block locked at 1 GHz leaves the 850 MHz parts without a release
       that takes later changes.
     - Medium
     - Release 2.0 is a drop-in for 1.3 (same function, outline, pins and
       ports), and its timing closed at 1.000 ns also holds at 1.176 ns, so
       it serves the 850 MHz parts too. Releases 1.0 to 1.3 stand as
       recorded at their own commits, and later metal-only changes are made
       on the spare cells of release 2.0.
     - The README's table of releases and the release record of 2.0
       (run 25)
   * - R23
     - The drop test was scaled twice. The shares of 0.5% and 1.9% come
       from the 3% limit at 1.25 times peak, taken back to peak power, and
       the plan applied the factor of 1.25 again when it checked them.
     - Medium
     - The shares of 0.5% in a lane and 1.9% at the top apply at peak
       power, and 3% applies to both levels added at 1.25 times peak.
     - The sign-off drop check of each level (0.449% in the lane, 1.193% at
       the top) and the project's own check at 1.25 times peak (2.05% for
       both), in run 24
   * - R24
     - On release 1.3's boundary model at 1.000 ns, top ports outside the
       admission cone miss the setup slack floor of 50 ps. ``out_ready`` has
       about -2 ps, ``scan_in`` +30 ps and ``scan_out`` +11 ps in ``func``,
       and ``mbist_done`` and ``mbist_fail`` +13 ps in ``mbist``. ``in_keep``
       enters the ``in_ready`` cone a gate ahead of ``in_cfg``.
     - Medium
     - ``in_keep`` and ``out_ready`` are late bits that enter at the last
       gate with copied selects. The registers and buffers of the test ports
       are placed at their pins, or the port is registered at the top. A
       timing exception on a test port in ``func`` needs a written reason
       and a proof or an assertion. In release 2.0 the registers of
       ``mbist_done`` and ``mbist_fail`` are held at their pins, the top's
       chains end at the flop nearest their ``scan_out`` pin, and the lane
       chain ends reach ``scan_out[7:0]`` through a gate on ``scan_en``, so
       that no sign-off mode needs an exception on a test port (run 22).
     - The top's port slacks at SS in every mode, in the release 2.0
       sign-off (run 24), where the worst port path reads +60.9 ps

4.2 Checked without finding
---------------------------

Round 3 found no fault in the path budgets at 1.000 ns, including the lane
loop's 466 ps from the head table to the history address, nor in BIST at
1 GHz, which stays within the SRAMs' minimum period. The leakage of a 28%
SLVT share is about 0.05 mW a lane. The cell ceilings and die areas hold.
Hash off loaded in the lookup stage is safe because starts stay two edges
apart. The testbench takes its period from ``+period_ns`` and keeps its
twelve runs, and the top's clock skew stays within 5% of the period.

5. Findings after release 2.0
=============================

R25 came from a check of the lane's packer credits at its ports against the
Specification, section 7, after release 2.0 was signed off. It is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - A lane that holds no packer credit and has finished tokens in its
       FIFO captures a returned credit at ``f + 1`` and sends at ``f + 3``,
       because the captured credit reaches the send condition only through
       the credit counter. A lane that drains a backlog alone then writes a
       beat on four of every five edges, 20% under the rate that section 7
       gives. No token is wrong or lost.
     - Medium
     - The captured credit counts in the send condition at once. Release
       2.1 makes the change on release 2.0's spare cells: one NOR2 of the
       lane's group 0 and five rerouted nets on M1 to M4 (run 27).
     - The lane's credit unit bench, ``vac_lane_credit_tb``, and the top's
       drain unit bench, ``vac_top_drain_tb`` (Verification, section 9),
       which fail on release 2.0's RTL, and the frozen, equiv and rtl checks
       of release 2.1's sign-off (run 27)

