.. ============================================================================
.. verification.rst : testbench, runs and coverage of the checks
.. ============================================================================

=========================
Abancay-VAC Verification
=========================

1. Testbench
============

The top-level testbench ``vac_tb`` (``tb/vac_tb.sv``) drives ``vac_top``,
instance ``dut``, at its ports only. It was written from the Abancay-VAC
Specification and the Port and Register Interface, without the RTL. It holds
its own model of the four lanes, a scoreboard that splits the output beats by
lane, a port monitor with the handshake, reset and packet properties
(``tb/vac_port_monitor.sv``), and the measurements that sign-off reads.

The bench changes every input on the falling edge of ``clk`` and reads the
outputs there. The transfer at the next rising edge is then known in advance,
so clock gates and buffered clocks inside the netlist cannot reorder the
bench against the DUT. The stimulus comes from a private xorshift generator
seeded by ``+seed``, so a run gives the same beats in every simulator and on
every netlist. Idle payload and output stalls draw from a second generator,
because their number of draws depends on the DUT's timing.

1.1 Model and scoreboard
------------------------

The model follows the Specification, section 4 (Lane function): masking and
hash, head table, window, previous record, fill check, the five compare rules,
insert, configuration entries and flush. It produces each lane's token
sequence when a beat is accepted, tagged with the acceptance edge. The
scoreboard walks every output beat from word 0, takes the lane from each
header and compares the token with the front of that lane's queue, word by
word. A token that no lane expects, a token with different words and a token
that never arrives are errors. A run ends with a drain: every lane queue must
be empty and ``out_valid`` low for 32 edges.

The model is compared with the reference model on the eight cases in
``tests/cases``. The ``random`` run does this first and then replays the
``random`` case into the DUT. In ``make bench`` on the work tree of release
2.0 the eight cases held 5,153 beats and 9,886 tokens, and no token differed.

A reset during traffic empties the model and the scoreboard. A beat that
leaves at the first edge with ``rst_n`` low is still checked, and a beat
accepted at that edge is dropped, as the Specification, section 12.3 (Reset
during traffic), states.

1.2 Port monitor
----------------

The monitor is a separate module that the bench instantiates on the port
nets. It follows the synthesizable monitor style of "Assertion-Based Design
with Horus" (Oddos, Morin-Allory and Borrione, section II): every property
has the clock, a qualifier derived from the reset, and its own small
registers. The properties are given in the following table.

========================  ===========================================================
Property                  Rule
========================  ===========================================================
``input_held``            ``in_valid`` and its payload hold until ``in_ready``
``output_held``           ``out_valid`` and ``out_data`` hold until ``out_ready``
``no_transfer_in_reset``  ``in_ready`` and ``out_valid`` low at the edge after ``rst_n`` low
``closed_during_init``    ``in_ready`` low for 256 edges after the release
``closed_in_mbist``       ``in_ready`` and ``out_valid`` low while ``mbist_mode`` is set
``known_controls``        ``in_ready``, ``out_valid``, ``mbist_done``, ``mbist_fail`` known
``known_beat``            ``out_data`` known while ``out_valid``
``beat_well_formed``      Every offered beat: one or two tokens from word 0, zero filler
                          behind them, no token over word 7, header fields by kind,
                          length by kind and width code, delta bits above ``4*w`` zero
``done_sticky``           ``mbist_done`` does not fall without a reset
``fail_sticky``           No ``mbist_fail`` bit falls without a reset
========================  ===========================================================

The unknown-value properties only act in a four-state simulator. Every
property is checked from the first release of reset on, or from the first
reset edge where the rule itself refers to reset, so a run from a random
start state is not judged before the reset has acted.

1.3 Other checks in the bench
-----------------------------

The bench also checks the following rules.

* Admission. A schedule of the distributor with the lane rhythm and no
  credit waits gives each lane's next free dispatch edge. ``in_ready`` must be
  low at edge ``k + 1`` when a lane's next free edge after edge ``k`` is later
  than ``k + 3``. Credit waits only make dispatch later, so this holds for any
  credit state. It covers a beat with two records for one lane, which must
  close ``in_ready`` for two cycles.
* Latency, by the rule of section 1.4.
* Runs whose tokens always pair up in a beat (``workload``,
  ``mixed_sizes``) must have no output-limited record.
* The ``stalls`` run must see ``in_ready`` low for at least 200 edges of
  each 500-edge stall, so the stall really exhausts the credits.
* Memory BIST. ``mbist_done`` must rise 2,560 to 2,600 edges after the edge
  that samples ``mbist_start`` high. Each ``mbist_fail`` bit is checked on
  its own at every edge against the first faulty read of its macro, as given
  in section 2.1. After ``mbist_done`` every bit must equal its own
  expectation.

1.4 Latency rule
----------------

Latency is measured in the runs with ``out_ready`` held high, where a beat
written to the staging store at edge ``w`` is transferred at ``w + 3``. The
rule uses the edges given in the following table.

=====  =====================================================================
Name   Edge
=====  =====================================================================
``a``  Acceptance edge of the record
``W``  Staging write edge of its token, the output transfer edge minus 3
``d``  Dispatch edge in the bench's schedule, ``a + 1`` or the lane's
       previous dispatch edge plus 2, whichever is later (credits ignored)
``F``  Free-output write edge, ``d + 9``
``P``  Write edge of the previous entry of the same lane since the last reset
=====  =====================================================================

The latency of a record is ``L = W - a``. Entries are numbered in acceptance
order, slot 0 before slot 1, and a configuration beat gives one entry per
lane, lane 0 first. A record with ``L`` of 14 or less is counted as it is. A
record with ``L`` above 14 is output-limited when every edge ``e`` with
``F <= e < W`` is covered in one of two ways:

* the beat written at ``e`` holds a token of an earlier entry, or
* ``e <= P + 4``.

The lane's previous token was placed at ``P - 1``. A lane starts entries two
edges apart, so its next token may become eligible as late as two edges after
that placement, and it then waits at most one round-robin turn over the other
three lanes.

Output-limited records are excluded and counted in
``FIGURE output_limited_records``. Every other record must have ``L`` of 15
or less, and ``FIGURE latency_max_cycles`` is the largest ``L`` among them.
The records are judged after the drain, when every beat of the run is known,
and the bench prints how many were held to the bound, how many were
excluded and how many of those needed the second case.

The first case is output saturation as defined in the Specification,
section 11.3 (Backpressure and output saturation). The record could have been
written at ``F``, and the output was busy with work accepted before it.
The second case covers the order inside a lane and the packer's round robin,
under which a later record of another lane may leave first. A record that
waits while the output idles, or while only later entries leave beyond
``P + 4``, is held to the bound. This catches a packer that starves a lane
under load, which a rule based on output activity alone excuses.

1.5 Stimulus
------------

Records are drawn per lane as a literal, a repeat of the lane's last record, a
repeat from a pool of 16 recent records, a near-match of the last record or a
near-match of a pool entry. A near-match moves every enabled attribute by a
random delta that fits the current width, including the range ends. Evenly
spread beats carry lanes 0 and 1, then lanes 2 and 3. Output stalls follow the
random-interval scheme of "On-Line Test Vector Generation from Temporal
Constraints Written in PSL" (Oddos, Morin-Allory and Borrione, section IV): a
stall length is drawn, held, and followed by a drawn run of ready cycles.

2. Runs
=======

A run is selected with ``+test=NAME``. The runs, their stimulus, their own
checks beyond those of section 1 and the review findings that they cover are
given in the following table.

================  =================================================  ====================================  =======
Run               Stimulus                                           Checks                                Finding
================  =================================================  ====================================  =======
``workload``      ``w = 16``, all enables, four lanes at full rate   ``records_per_cycle`` over 2,400      R7
                  on near-matches, 2,600 evenly spread beats         edges from 100 edges after the
                                                                     first record, no output-limited
                                                                     record, latency
``exact_stream``  256 literals per lane fill the windows (the last   Latency of the one-word phase         R1
                  16 with distinct buckets), the pipeline empties,
                  then 1,600 beats of one-word exact tokens
``mixed_sizes``   One- to three-word tokens at full rate, width      No output-limited record, latency     R1
                  and enables changed every 12 beats on average
``lane_burst``    12 beats to one lane, beats with two records for   Admission, latency                    R3, R10
                  one lane back to back, bursts mixed into spread
                  traffic
``config_order``  Width raised 4 to 16 and lowered behind records    Model order of every token, latency   R2
                  that need 16 bits, enables changed behind a
                  record, flush behind a repeat, flush with width,
                  beats without records, random packets
``stalls``        Near-match traffic under stalls of 1 to 12, 31,    Every beat once and in order,         R6, R7
                  32, 63 and 64 edges, then random stalls, then      ``in_ready`` closes in each long
                  three rounds of full-rate traffic with a 500-edge  stall
                  stall, literals in one round
``reset``         Six resets of 4 cycles in mid-traffic, an offer    ``in_ready`` low in the first cycle,  R5
                  in the first cycle after each, then four groups    recovery, latency
                  of three back-to-back resets with offers between
``mbist``         Reset into ``mbist_mode``, ``mbist_start`` for     No flag, done timing, traffic after   R5
                  one cycle in the first cycle after the release,
                  then a reset back to function and traffic
``mbist_fault``   Two runs, each as ``mbist`` with the faults of     Each flag low up to its first faulty
                  section 2.1, ``mbist_start`` 64 cycles after the   read and high after it, done timing
                  release and held for 3 cycles
``literals``      Two unrelated records per beat at full rate        Latency of records not                R13
                                                                     output-limited
``random``        Reference cases compared with the bench model,     Model agreement, every token once     
                  the ``random`` case under stalls, then mixed
                  beats with gaps, stalls and bursts
================  =================================================  ====================================  =======

2.1 Fault runs
--------------

The ``mbist_fault`` run reads ``+sram_fault`` as the SRAM models do
(section 3.1) and maps each entry to the macros whose path below the bench
(``vac_tb.dut.u_laneL.u_history``, ``u_laneL.u_head``,
``u_staging.u_bank0``, ``u_staging.u_bank1``) holds its pieces in order, or
whose path pieces lie in order in the entry. An entry that hits no macro is
an error. March C- reads a word first in element 1 (r0) and then in element
2 (r1), both ascending, so a bit stuck at 1 in word ``w`` of a macro of
depth ``D`` is first read at operation ``D + 2w`` and a bit stuck at 0 at
operation ``3D + 2w``. The earliest of a macro's faults is its first faulty
read ``n``. Counted from the edge that samples ``mbist_start`` high, the
macro's flag must be low at every edge up to ``n`` and high at every edge
from ``n + 41`` on, which is the allowance that the bound on ``mbist_done``
gives the last read (operation 2,559). The flag of a clean macro must stay
low, also before ``mbist_start``. ``mbist_start`` comes 64 cycles after the
release, so an engine that starts without it raises its flag early.

The two runs plant the faults given in the following table as
``WORD:BIT:VALUE``, each with the first faulty read of its macro. Their
entries use short pieces (``lane0.hist``, ``lane0.head``, ``bank0``), which
hit the same macros and keep the run names short. Run A
plants every macro, with the staging banks found first and the lanes in flag
order. Run B plants the lane macros in the reverse order and leaves the
banks clean.

====  =====================  ====================  ====================
Flag  Macro                  Run A                 Run B
====  =====================  ====================  ====================
0     ``u_lane0.u_history``  17:18:1, read 290     255:117:0, read 1278
1     ``u_lane0.u_head``     60:23:1, read 376     55:9:0, read 878
2     ``u_lane1.u_history``  101:8:1, read 458     229:52:1, read 714
3     ``u_lane1.u_head``     140:4:1, read 536     177:31:1, read 610
4     ``u_lane2.u_history``  187:44:1, read 630    130:104:1, read 516
5     ``u_lane2.u_head``     3:29:0, read 774      88:17:1, read 432
6     ``u_lane3.u_history``  90:66:0, read 948     41:127:1, read 338
7     ``u_lane3.u_head``     200:14:0, read 1168   2:7:1, read 260
8     ``u_staging.u_bank0``  9:255:1, read 82      clean
9     ``u_staging.u_bank1``  13:130:0, read 218    clean
====  =====================  ====================  ====================

The first faulty reads of one run lie at least 72 operations apart, more than
the allowance, so each flag has an interval of its own in which it alone may
rise. A flag that carries another macro's result therefore rises outside its
interval in both runs. A flag ORed with another is caught in the run where
the other macro is found first or the flag's own macro is clean, which
covers every ordered pair except bank 0's flag ORed with bank 1's. The banks
are read first in every run, so that pair would need bank 1 planted alone, at
the cost of the pairs of bank 1 with the lanes.

A fold input of the engine is checked only where a fault sits on its bit.
The planted bits cover 8 of the 16 eight-bit groups of the history windows
(bits 18 and 117 in lane 0), every group of the head tables twice (bits 23
and 9 in lane 0) and 2 of the 32 groups of each staging bank. The lane's own
sign-off mutates lane 0 alone, so its fold inputs are checked on four bits.
The default mutant draw of the lane's sign-off holds three fold mutants, one
of them on bit 23 of the head table, and run A catches all three (section 7).

3. Plusargs and figures
=======================

The plusargs are given in the following table.

=====================  ============================================================
Plusarg                Use
=====================  ============================================================
``+test=NAME``         Run of section 2, default ``workload``
``+seed=N``            Stimulus seed, default 1
``+period_ns=T``       Clock period in ns. ``scripts/run_bench.sh`` and the
                       sign-off command pass 1.0, and the bench's own default
                       of 1.176 applies only without the plusarg
``+sram_fault=LIST``   Faults planted by the SRAM models (section 3.1)
``+late_record=N``     Counts entry ``N`` as written 6 edges late, to test the
                       latency rule
=====================  ============================================================

3.1 Fault planting
------------------

The SRAM models read ``+sram_fault`` themselves. Its value is a
comma-separated list of entries ``PATH[:WORD[:BIT[:VALUE]]]``. Every model
instance whose path holds the dot-separated pieces of ``PATH`` in order
returns ``VALUE`` in bit ``BIT`` whenever word ``WORD`` is read. The fields
are decimal and default to word 5, bit 0 and value 1, and an empty field
keeps its default, so ``+sram_fault=u_lane2.u_history`` still plants the
fault of earlier runs. A slash counts as a dot, and backslashes and blanks
are dropped from both texts, so one entry hits the same macro in the RTL
(``u_lane0.u_history.u_macro``) and in a netlist, where the instance name may
be escaped (``u_lane0.\u_history.u_macro``). The following plusarg holds
bit 93 of word 17 of the lane 0 history window at 1 and bit 200 of word 60 of
staging bank 1 at 0::

    +sram_fault=u_lane0.u_history:17:93:1,u_staging.u_bank1:60:200:0

An entry that cannot be read, a word or bit outside a matching instance, or
more than 16 faults in one instance ends the simulation with an ``ERROR``
line.

3.2 Figures
-----------

Every run prints ``FIGURE cycles``. Runs with ``out_ready`` held high print
``FIGURE latency_max_cycles`` and ``FIGURE output_limited_records``. The
``workload`` run also prints ``FIGURE records_per_cycle`` and the bounds of its
measured window as ``FIGURE window_start_ns`` and ``FIGURE window_end_ns``,
which suit the power window. The last line is ``BENCH PASS`` or
``BENCH FAIL``, and a watchdog ends a run after 40,000 edges.

4. Running
==========

``scripts/run_bench.sh`` builds the bench once with Verilator
(``--binary --timing``, four build jobs) and runs every plusargs entry of
``design.json``, or the entries given on its command line. It prints one line
per run with its time and figures, then ``N passed, N failed``, and exits
non-zero on any failure. Every run gets ``+period_ns=1.0``. The four-state
simulator named in ``tools/`` runs the same files (RTL with
``rtl/vac_pkg.sv`` first, ``sram/*.v``, ``tb/models/ICGx1_ASAP7_75t_R.v``,
``tb/vac_port_monitor.sv``, ``tb/vac_tb.sv``) with ``--top vac_tb``.

``scripts/run_unit.sh`` (``make unit``) builds and runs the unit benches in
``tests/unit`` one by one, each with the RTL it instantiates, the SRAM models
and the clock-gate cell model. They are the March C- bench of the SRAM
wrappers and the BIST engine (lane pair and staging pair), the clock-gate
bench, the lane bench of section 8.3 and the packer bench of section 10.1.
Each prints ``BENCH PASS`` or
``BENCH FAIL``. The March C- bench makes its functional accesses with the
engine out of reset and disabled, and requires ``bist_ce``, done and both
flags to stay low through a start pulse and a functional read there, and
after a reset in BIST mode until the start. It then compares every
operation on the macro pins with the March C- sequence, and the flags and
done with their expected values.

5. Results
==========

The results of ``make bench`` at 1.000 ns are given in the following table.
They hold for two designs, which gave the same figures: the RTL of release
2.0 (commit ``4d37b8a``), and the patched RTL of release 2.1, whose lane
spends a packer credit freed at edge ``f`` on a token sent at ``f + 2``
(Specification, section 7). The twelve runs take 0.7 s together in Verilator
on either design. The four-state simulator was not run on them.

================  ======  ===========  ===============  ===================================
Run               Result  Latency max  Output-limited   Other
================  ======  ===========  ===============  ===================================
``workload``      pass    12           0                2.00 records per cycle
``exact_stream``  pass    14           1,015
``mixed_sizes``   pass    12           0
``lane_burst``    pass    14           0
``config_order``  pass    14           176              69 also behind the lane's previous
                                                        entry
``stalls``        pass
``reset``         pass    14           819
``mbist``         pass                                  Every flag clear, done after 2,568
                                                        edges
``mbist_fault``   pass                                  Run A: every flag, lane flags 9 and
                                                        bank flags 7 edges after the first
                                                        faulty read
``mbist_fault``   pass                                  Run B: the eight lane flags, banks
                                                        clear
``literals``      pass    14           2,991
``random``        pass                                  The eight reference cases agree
================  ======  ===========  ===============  ===================================

The seven runs with ``out_ready`` held high and the ``random`` run also pass
with seeds 1 to 30 on each design (``scripts/run_bench.sh`` with
``+test=NAME +seed=N``, 240 runs a design), with a largest latency of 14 and
2.00 records per cycle in every ``workload`` run. The 240 runs took 14 s on
each design.

The ``mbist`` run failed on the first RTL, because an ``mbist_start`` pulse
in the first cycle after the release did not start the engines. The test access
now holds a captured start request, and the run passes.

5.1 Checks seen to fail
-----------------------

The checks were run against the faults given in the following table. The
latency rows come from both designs of section 5, which gave the same
outcome, and the BIST rows from the RTL of the freeze of release 1.0 (commit
``42ba299``). The RTL changes were made in copies outside the repository.

=====================================================  ===========================================
Fault                                                  Outcome
=====================================================  ===========================================
``+late_record=1000`` in ``workload``                  Fails: latency 17, a beat of later entries
                                                       only at an edge of its wait
``+late_record=1000`` in ``literals``                  Fails: latency 78, a beat of later entries
                                                       only after a round-robin turn
Packer round robin held at lane 0                      ``literals``, ``exact_stream``,
                                                       ``config_order``, ``reset`` and
                                                       ``lane_burst`` fail
History and head flags swapped in the lane             Both fault runs fail
Bank flags swapped                                     Run A fails
Bank 1 flag ORed with bank 0's                         Run A fails
Bank 0 flag ORed with bank 1's                         Every run passes (section 2.1)
History flag ORed with head flag in every engine       Run B fails
Head flag ORed with history flag in every engine       Run A fails
Fold input of bit 23 of ``rdata_b`` dropped            Run A fails
Fold input of bit 24 of ``rdata_b`` dropped            Every run passes (no fault on bit 24)
Engines started by ``enable`` alone                    Both fault runs fail on a flag that rises
                                                       early
Lane start register held at 1                          Both fault runs fail on a flag that rises
                                                       early
=====================================================  ===========================================

The SRAM models end the simulation on a malformed ``+sram_fault`` entry, and
the bench fails an entry that hits no macro.

6. Not covered
==============

The following is not checked by the bench.

* That ``in_ready`` is high whenever the admission rule allows it. The credits
  are not visible at the ports, so this is only seen through the workload's
  throughput figure.
* The lane ports (credits, ``tok_words``) and any internal state. The bench
  sees the top ports only. The lane unit bench of section 8.3 drives the
  ports of one lane, and the packer bench of section 10.1 the packer's token
  ports, in directed cases only.
* Scan shift and ``test_mode``, which are held at 0. The scan chains are
  checked by their own simulation.
* A full window wrap under flush, and a hash candidate with an equal tag but a
  different record, are reached only by chance.
* Unknown values, in Verilator, which has two states. The four-state
  simulator covers them on the RTL, and sign-off covers them on netlists.
* Bank 0's flag ORed with bank 1's, and a fold input of a bit that no fault
  run plants (section 2.1).
* The exact delay of a BIST flag. Each flag is only bounded between its
  first faulty read and the allowance after it.
* Latency of records that are output-limited. They are counted, and their
  tokens are checked, but their wait has no bound.

7. Mutants
==========

The sign-off command draws its mutants from the RTL and runs every bench run
on each. With the runs of section 2, its ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks pass at both levels, with 100% of lines
and branches covered. The scores on the work tree of release 2.0 are given
in section 8.4. The survivors of the default draw are listed in the
following table with the reason that no port-level test reaches them.

===========================================  ==================================================
Survivor                                     Reason
===========================================  ==================================================
A hash input bit inverted (lane)             The change is an XOR with a constant on the hash
                                             value, a bijection applied to every record alike,
                                             so buckets and collisions stay the same.
Head table clocked on the falling edge       The SRAM's inputs come from rising-edge registers
(lane)                                       and do not change between the edges, so only
                                             timing shows it, which zero-delay simulation lacks.
An SRAM enable stuck at 1 (lane: window      The SRAM reads while idle, which changes power and
enable, head enable through                  nothing at the ports.
``init_active``; top: bank 0 under BIST)
Bit 3 of the descending end-of-element       The engine of lane 2 ends elements 3 and 4 at word
compare stuck at 0 (top, lane 2)             8 and skips words 0 to 7 there. A stuck bit is
                                             always found in element 1 or 2, and the earlier
                                             done of one engine is hidden by the AND of all.
Bit 1 of the head initialization start       Lane 0 leaves head entries 0 and 1 with their
address stuck at 1 (top, lane 0)             content from before the reset. A stale entry
                                             changes a token only when a later record falls in
                                             bucket 0 or 1 with the same tag and its window
                                             position holds a matching record, which the runs
                                             reach only by chance.
===========================================  ==================================================

The lane unit bench's reset step (section 8.3) catches the head
initialization survivor, which a port-level run reaches only by chance.

The three BIST fold mutants of the lane's default draw are caught, because
the fault runs plant bits in their groups. A fold input elsewhere is checked
only where a run plants its bit, so another draw can leave a fold survivor
(seed 3 in section 8.6).

8. Hash off
===========

Hash off (configuration bit 9, Specification, sections 3.1 and 4.2) was
added in release 1.3 as a metal-only change on the spare cells. From release
2.0 it is part of the RTL, the reference model and the reference cases, and
the bench of sections 1 and 2 knows the bit. Every bench run and sign-off
check of this document therefore judges it together with the rest of the
design, and the lane unit bench of section 8.3 checks it directly. The RTL
changes are given in the following table.

=======================  ====================================================
Unit                     Change
=======================  ====================================================
Configuration decoder    Bit 9 of a configuration packet passes to the lanes
                         with the other fields
Lane, lookup stage       ``config_hash_off`` is loaded from bit 9 of a
                         configuration entry one edge after its start, and
                         cleared by reset
Lane, compare stage      ``compare_candidate_ok`` takes
                         ``fetch_candidate_ok && !config_hash_off``, so the
                         candidate is looked up and then not used
Token build              Header bit 7 is bit 9 of a configuration entry
Lane assertion           ``starts_apart``: no start at the edge after a start
=======================  ====================================================

The compare stage reads ``config_hash_off`` at E2 of a record instead of
carrying it from E0. This holds because the lane starts an entry at most
every second edge. A configuration entry ahead of a record starts at the
record's E-2 or earlier and loads the bit by the record's E-1, and one behind
it starts at E2 or later and loads the bit at E3 or later. The assertion
``starts_apart`` checks that spacing in every run and in the lane unit bench,
and section 8.5 shows that it fires.

8.1 Bench changes
-----------------

The bench differs from that of release 1.2 only where the Specification
changed, as given in the following table.

==========================  ===================================================
Part                        Change
==========================  ===================================================
Packet noise                Bit 9 of a configuration packet is 0 unless the
                            stimulus asks for hash off. The other ignored bits
                            keep their noise, with the same draws as before.
Model                       Each lane holds a hash-off bit, loaded by a
                            configuration entry and cleared by reset. While it
                            is set the hash candidate is not valid.
Configuration token         Header bit 7 is the entry's hash-off bit.
Port monitor                Header bit 7 is allowed in configuration tokens
                            only.
Reference cases             Eight cases, the seven of release 1.2 and
                            ``hash_off``, read from the folder that
                            ``VAC_CASE_FOLDER`` names (``tests/cases/`` by
                            default).
==========================  ===================================================

With the bench of release 1.2, five of the twelve runs failed on the hash-off
RTL (``mixed_sizes``, ``config_order``, ``stalls``, ``mbist`` and
``random``). The first error of each was a configuration token with header
bit 7 set where the bench expected it clear, and the port monitor's
``beat_well_formed`` rejected the beat. This is finding R16 of the Design
Review, section 3.

8.2 Hash-off runs
-----------------

The sign-off command takes at most twelve runs from a bench, and the list of
release 1.2 already has twelve. The hash-off stimulus is therefore appended to
two runs of that list, behind their earlier stimulus, which draws the same
numbers as before. The appended stimulus is given in the following table.

================  ============================================================
Run               Hash-off stimulus after the earlier part
================  ============================================================
``config_order``  Eight rounds over the lanes, each with a packet that sets
                  hash off directly behind a record that finds its hash
                  candidate, then repeats and near-matches of records that
                  are in the table, a flush with hash off (no previous
                  record), and hash on again with records that were inserted
                  while it was off. Then the ``hash_off`` case, and a reset
                  with hash off set followed by repeats that must find their
                  candidates again.
``random``        The ``hash_off`` case is compared with the bench model like
                  the other cases. Then 600 beats of the random mix with
                  gaps, stalls and bursts, where a packet sets hash off at
                  random in half of its draws.
================  ============================================================

The ``hash_off`` case (428 beats, 882 tokens) is written by
``model/gen_cases.py``. It holds the same directed steps in lane 0, hash off
with an empty window in lanes 1 to 3, and 400 beats of random traffic with
hash off in about half of the packets. Its seed follows those of the seven
earlier cases, so their files do not change.

8.3 Lane unit bench
-------------------

``vac_lane_stall_tb`` (``tests/unit/vac_lane_stall_tb.sv``, run by ``make
unit``) instantiates ``vac_lane`` alone with the SRAM models and the
clock-gate cell model, at 1.000 ns. It takes the place of the top on the
lane ports: it dispatches an entry at most every second edge and only with a
record credit, and it returns a packer credit for every token unless it
withholds them. Its own model of the Specification, section 4 predicts every
token from the entries in order, and each token is compared with it word by
word up to its length. The key tokens of each step are also checked against
fixed values written from the Specification, so that an error shared by the
model and the RTL still fails. A watchdog ends the run after 20,000 edges.

A stall is made by withholding ``tok_credit``. Four tokens leave on the
initial packer credits, twelve more entries start into the token FIFO's
reservation, and the next four entries wait in the input queue. The bench
requires that no record credit returns and no further token leaves for 64
edges before it returns the credits. The steps are given in the following
table, in which C and D are configuration entries and every other name is a
record.

==========  ===============================  ========================  ==============================================
Step        Queued behind the stall          After the stall           Expected tokens
==========  ===============================  ========================  ==============================================
Width       R1, C (width 16, all enables),   R4, a near copy of R2     R1 literal, because near-match is off at its
            R2, R3                                                     start although it is a near copy of its
                                                                       previous record. C with width code 3. R4 near
                                                                       against R2 with code 3 and deltas +5, -3,
                                                                       +32,767 and -32,768.
Enables     R1, C (width 16, enables         R4, a near copy of R2 in  R1 near against its previous record on
            ``0111``), R2, R3                attributes 0 to 2, then   attribute 3, which is still enabled. R4 near
                                             a configuration entry     against R2, attribute 3 delta 0.
                                             with all enables
Hash off    Q1 (copy of A), D (width 16,     A configuration entry     Q1 exact against A, its candidate. D with
            hash off), R5 (copy of B), R6    with hash off clear, R7   header bit 7. R5 near against Q1, its previous
            (copy of the filler G0)          (copy of B)               record, instead of exact against B. R6 literal
                                                                       instead of exact against G0. R7 exact against
                                                                       R5, whose head entry was written while hash
                                                                       off was set.
Reset       A configuration entry with hash  H1, an unrelated record,  The copy exact against H1, because reset
            off, then a 4-cycle reset        a copy of H1              cleared hash off.
==========  ===============================  ========================  ==============================================

In the width and enables steps R2 and R4 differ only in bits that the new
settings mask, and R3 lies between them, so R4 can reach R2 only through the
hash. R2 waits in the queue while C is still behind R1. A hash that took the
width or the enables when R2 was queued, rather than when it starts, puts R2
in another bucket, and R4 becomes a literal. This is the case of finding R20
of the Design Review, section 4. In the hash-off step B is a near copy of A
across a 64K boundary, so the two lie in different buckets, and A, B and the
filler G0 are in the window before the stall. The fillers come from a fixed
xorshift generator and skip the buckets that later records must find. The
bench checks these bucket relations itself and fails if a constant loses its
purpose.

Around the reset step the bench reads the head table in the SRAM model. The
steps before it leave at least 32 entries that are not zero (49 in run 28),
and every entry must be zero once the lane has returned its credits after
the reset. A head initialization that writes elsewhere than its own address,
or that starts at entry 2, fails this check and passed the bench before it
was added.

After the reset step the bench dispatches one record to the idle lane,
whose token FIFO is empty and which holds its packer credits. With ``d`` the
edge at which the entry is in the lane port register, its record credit
must return at ``d + 2``, its start, and its token must be sent at
``d + 6`` (Specification, sections 5 and 11.1). A queue head that shows an
arriving entry only once it is stored fails this step, by one edge at each,
and passed the bench before the step was added.

The bench was seen to fail on six of the faults of section 8.5, with the
errors given there. It ends on the assertion ``starts_apart`` when the lane
may start entries on consecutive edges.

8.4 Results
-----------

Every figure of this section comes from runs on the work tree of release 2.0
at 1.000 ns. The top's sign-off and the faults ran on the RTL of commit
``4d37b8a``. The other runs ran on the same RTL without the assertion
``lane_scan_out_held`` (section 5). The functional checks gave the results
in the following table.

=======================  ====================================================
Command                  Result
=======================  ====================================================
``make model-test``      13 of 13 tests pass, ``test_hash_off_tokens``
                         among them
``make unit``            4 of 4 benches pass, ``vac_lane_stall_tb`` with 69
                         tokens (70 with the no-wait step of section 8.3,
                         run 28)
``make bench``           12 of 12 runs pass (section 5).
                         ``latency_max_cycles`` is 12 in ``workload`` and
                         at most 14 in every run, ``records_per_cycle`` is
                         2.0000
=======================  ====================================================

``signoff run signoff/vac_lane.toml --only
lock,design,bench,coverage,mutants --out build/verif/lane_bench`` and the
same command on ``signoff/vac_top.toml`` into ``build/verif/top_bench`` gave
the results in the following table. Both end in ``SIGNOFF PARTIAL``, with
every check that was run passing, and both take ``bench_latency_max_cycles``
12 and ``bench_records_per_cycle`` 2 from ``workload``, with
``bench_max_latency_max_cycles`` 14.

=====  ==============  ====================  ==================  ============
Level  Bench           Coverage              Mutants             Wall time
=====  ==============  ====================  ==================  ============
Lane   12 of 12 runs   336 of 336 lines,     28 of 30, control   193 s
                       170 of 170 branches   18 of 20
Top    12 of 12 runs   528 of 528 lines,     29 of 30, control   315 s
                       250 of 250 branches   18 of 20
=====  ==============  ====================  ==================  ============

The survivors are those of section 7. In the lane they are a hash input bit
(``masked[100]``), the head SRAM's clock pin inverted, the history SRAM's
enable held at 1 and ``init_active`` held at 1 in the head table's enable. At
the top they are bit 3 of lane 2's descending end-of-element compare, bit 1
of the reset value of lane 0's ``init_address`` and bank 0's BIST enable held
at 1. One mutant of the lane's draw was set aside by the sign-off command as
a change of scan mode only (the test enable of a clock gate held at 0) and
drawn again. No mutant of the default draws lies in the hash-off logic. The
wall times were taken with the runs held to three cores.

8.5 Faults of the change
------------------------

Each fault of the following table was made by hand in a copy of ``rtl/``,
``sram/``, ``tb/``, ``tests/``, ``model/``, ``scripts/`` and ``design.json``
under ``build/verif/faults``. All twelve runs of the copy's
``scripts/run_bench.sh`` and the lane unit bench were run on it. The first
five are the faults of the first form of the change, made again on the
merged form. The last three take a setting when an entry is queued instead
of when it starts, as finding R20 of the Design Review, section 4 describes.
No run other than those named fails on any fault.

======================================  ======================  ===================================
Fault                                   Bench runs that fail    Lane unit bench
======================================  ======================  ===================================
Compare stage ignores                   ``config_order``,       Fails: R5 exact against B, R6
``config_hash_off``                     ``random``              exact against G0
Header bit 7 held at 0                  ``config_order``,       Fails: both hash-off configuration
                                        ``random``              tokens
Reset of ``config_hash_off`` removed    ``config_order``        Fails: the copy of H1 is a literal
Configuration decoder masks bit 9       ``config_order``,       Passes, the decoder lies outside
                                        ``random``              the lane
Lane may start entries on consecutive   ``reset``, ``random``   Fails on ``starts_apart``
edges                                   (``starts_apart``)
Hash width taken when a record is       ``random``              Fails: R4 of the width step is a
queued                                                          literal
Hash enables taken when a record is     ``random``              Fails: R4 of the enables step is a
queued                                                          literal
Hash off taken when a configuration     ``config_order``,       Fails: Q1 is a literal, R5 and R6
entry is queued                         ``random``              refer to their candidates
======================================  ======================  ===================================

Every fault is caught by some bench run, as on the first form. The queued
width and enables show a weakness of the top-level bench, however. With
seeds 1 to 30 (the copy's ``build/bench/obj/vac_tb`` with ``+test=NAME
+seed=N +period_ns=1.0``), ``config_order``, ``stalls`` and ``mixed_sizes``
never catch them, and ``random`` catches the width in 25 and the enables in
20 of the 30 seeds, in its mix of stalls and configuration packets. The lane
unit bench of section 8.3 is the directed check of that case. Hash off taken
when an entry is queued fails ``config_order`` with every one of the 30
seeds.

8.6 Further mutant draws
------------------------

``signoff run signoff/vac_lane.toml --only mutants --seed N --out
build/verif/lane_mutants_N`` was run for N from 1 to 4, one at a time and
held to three cores, each in 98 to 146 s. The results are given in the
following table, and every draw meets the bars of the sign-off command.

====  ============  ============  ============================================
Seed  All           Control       Survivors
====  ============  ============  ============================================
1     27 of 30      19 of 20      ``!start`` stuck at 0 in the decrement of
                                  ``credit_backlog``; bit 0 of a case
                                  constant of elements 1 to 4 in the BIST
                                  write data; a BIST enable value stuck at 1
                                  in the element case; bit 0 of the reset value
                                  of ``token_reserved`` inverted
2     29 of 30      20 of 20      ``started`` inverted in the BIST start
                                  condition
3     28 of 30      20 of 20      A hash input bit inverted (``masked[111]``);
                                  a BIST fold term of the history window
                                  stuck at 0
4     30 of 30      19 of 20      ``bist_ce`` inverted in the BIST element
                                  case
====  ============  ============  ============================================

Two mutants of the draws lie in the hash-off logic, and both are caught:
``!config_hash_off`` stuck at 1 in the compare stage (seed 1, by
``config_order``) and ``config_hash_off`` stuck at 1 (seed 2, by
``lane_burst``). No survivor lies in the hash-off logic, header bit 7 or the
decoder's bit 9. The survivors lie in logic of release 1.2 and are the same
as on the first form of the change. Their reasons are given in the
following table.

===========================================  ==================================================
Survivor                                     Reason
===========================================  ==================================================
``!start`` stuck at 0 in the decrement of    The top takes no beat before every lane has
``credit_backlog`` (seed 1)                  returned its four initial credits, so a start
                                             never falls on an edge with an initial credit
                                             pending.
BIST write data case constant (seed 1)       Elements 3 and 4 run with the opposite
                                             background in both their writes and their
                                             expected reads. A stuck bit is always found in
                                             element 1 or 2, so flags and done are unchanged.
BIST enable value stuck at 1 in the          The engine keeps its enable after the last
element case (seed 1), ``bist_ce``           operation and reads on at the expected
inverted in the element case (seed 4)        background, while done and the flags keep their
                                             values. Only SRAM activity changes.
Reset value of ``token_reserved``            The lane keeps one token place fewer, so under a
(seed 1)                                     long stall it stops one entry earlier and
                                             ``in_ready`` closes slightly earlier. The
                                             ``stalls`` run requires ``in_ready`` low for 200
                                             edges of each long stall and does not time the
                                             closure.
``started`` inverted in the start            The top's test access holds the start request
condition (seed 2)                           high, so the engine starts one edge later and
                                             runs the March again after done. ``mbist_done``
                                             stays within its bound and the flags are
                                             sticky. A single-cycle start at the lane port,
                                             which the top never gives, would not start it.
Hash input bit (seed 3)                      As in section 7, a bijection on the hash value.
BIST fold term of the history window         As in section 7, a fold input is checked only
(seed 3)                                     where a fault run plants its bit.
===========================================  ==================================================

The effects of the BIST survivors of seeds 1, 2 and 4 were found with a
harness outside the tree, which runs the sign-off's mutated lane of the draw
(``mutants/mutated.v`` with ``+signoff_mutant=N``) in BIST mode and traces
the SRAM pins. The lane unit bench was also run on the mutated lane of every
draw, the default one included. It catches the ``token_reserved`` survivor
of seed 1, because its stall counts are exact, and both hash-off mutants.
It is not a run of the lane's sign-off, so the scores above do not count
it.

8.7 Not covered
---------------

* The hash-off stimulus has no top-level run of its own, because of the
  limit of twelve runs. It is judged as part of ``config_order`` and
  ``random`` and in the lane unit bench.
* A setting taken when an entry is queued is caught at the top only by
  chance in ``random`` (section 8.5). The directed case lies in the lane unit
  bench, which the lane's sign-off does not run.
* The lane unit bench changes the width, the enables and hash off behind a
  stall, each in its own step. A flush behind a stall, and two settings
  changed by one queued entry, are not in it.
* The gate-level runs and the four-state simulator were not run on the work
  tree of release 2.0 for this section.
* The decoder's bit 9 is checked through the top-level bench only.

9. Packer credit
================

Release 2.1 lets the lane spend a packer credit at the edge after its
capture, as the Specification, section 7 (Credits and pools) requires. In
release 2.0 a captured credit reached the send condition only through the
credit counter, so a lane that held no credit sent at ``f + 3`` for a slot
freed at ``f``, and a lane that drained a backlog alone wrote a beat on four
of every five edges. Release 2.1 is a metal-only change of release 2.0, so
the source keeps release 2.0's RTL, and the change stands in
``eco/credit_rtl.patch`` with its unit benches in ``eco/credit_test.patch``.
``make eco-source`` applies both to a copy in ``build/eco/src``.

9.1 Credit unit bench
---------------------

``vac_lane_credit_tb`` instantiates ``vac_lane`` alone, like the bench of
section 8.3, and acts as the packer on the lane ports. Every record is
distinct and the width code stays 0, so every token is a literal of its
record and is compared with it in full, in order. The bench runs at the
default ``TOKEN_FIFO_DEPTH`` of 12 and at 4, and checks the following.

* Credit return. Twelve records enter at the lane rhythm with ``tok_credit``
  low. Exactly four tokens must leave, and the rest must be held. Then, in
  six rounds ten edges apart, one credit pulse is driven after edge ``f``,
  and exactly one token, the oldest held, must be sent at ``f + 2``.
* Drain rate. After a reset the lane is filled with the packer closed, then
  a model of the four slots frees the oldest slot two edges after each
  token, one slot per edge. Every edge from two edges after the first freed
  slot must carry a token for as long as the backlog lasts.
* Tokens outstanding. At every token the number sent, less the credits
  that the lane may already spend, must be at most ``PACKER_SLOTS``. A
  credit may be spent from ``f + 2``, so a lane that spends one too early
  fails too.

9.2 Drain unit bench
--------------------

``vac_top_drain_tb`` instantiates ``vac_top`` with ``out_ready`` held high.
For 200 edges it offers beats of two records, for lanes 0 and 1, then 2 and
3, as fast as ``in_ready`` takes them, so that the output, at one 5-word
literal a beat, falls behind and every lane fills. For the next 300 edges it
offers only records for lane 1, one a beat. Every record is distinct and the
width code stays 0, so every beat holds one literal, which is compared in
full with the next record of the lane that its header names. The bench
checks the following.

* Every record accepted leaves once, in the order of its lane.
* After the last beat of lanes 0, 2 and 3, lane 1 drains its backlog alone.
  Lane 1 must then hold at least 16 records, and each of the next 16 edges
  must transfer a beat.

``make eco-unit`` runs every unit bench on the copy. ``make eco-unit-base``
runs the same benches with the source's RTL, where the credit bench must
fail at both depths, the drain bench must fail, and every other bench pass.
Both run in ``make ci``.

9.3 Results
-----------

The unit benches gave the results in the following table.

==================  ===========================================  ====================
Bench               Release 2.0 RTL                              Release 2.1 RTL
==================  ===========================================  ====================
Credit, depth 12    Fails: each of the six credits is spent at   Passes, 12 of 12
                    ``f + 3``, and 9 of 12 drain edges carry a   drain edges
                    token
Credit, depth 4     Fails: each of the six credits is spent at   Passes, 4 of 4
                    ``f + 3``, and 3 of 4 drain edges carry a
                    token
Drain, top          Fails: no beat at three of the 16 edges      Passes, 16 of 16
                    (552, 557 and 562, one in five), 4 edges     edges, 24 edges in
                    in a row at most                             a row
Other unit benches  4 of 4 pass                                  4 of 4 pass
==================  ===========================================  ====================

In both drain runs the last beat of another lane leaves at edge 547, when
lane 1 holds 20 records (19 in release 2.0).

The twelve runs of ``make eco-bench`` pass on the copy with the figures of
section 5. The whole sign-off of both levels of release 2.1 in run 27 judged
the copy's bench, coverage and mutants as given in the following table.

=====  ==============  ====================  ==================
Level  Bench           Coverage              Mutants
=====  ==============  ====================  ==================
Lane   12 of 12 runs   336 of 336 lines,     28 of 30, control
                       170 of 170 branches   18 of 20
Top    12 of 12 runs   528 of 528 lines,     29 of 30, control
                       250 of 250 branches   18 of 20
=====  ==============  ====================  ==================

The survivors are those of section 8.4. Two of the lane's draws touch the
changed send condition, ``packer_credits != '0`` held at 1 and
``tok_credit_q`` held at 1, and ``config_order`` catches both. A send one
edge late changes no token, and the twelve runs pass on both designs, so
the testbench does not see the defect that the change mends. The credit and
drain unit benches are its tests.

9.4 Not covered
---------------

* The credit and drain unit benches are run by ``make ci``, not by the
  sign-off command, whose bench is the top-level testbench.
* The top-level testbench measures the drain rate of one lane only through
  its throughput and latency figures, which the change leaves as they were
  (section 5). No run of it drains one lane alone; the drain unit bench
  does, at the top's ports, in RTL only and with one sequence.

10. Further mutant draws of release 2.1
=======================================

``signoff run signoff/vac_lane_credit.toml --only mutants --seed N --out
build/review/lane_mutants_sN`` was run for N from 1 to 4, and the same
command on ``signoff/vac_top_credit.toml`` for N from 1 to 3, on the patched
copy of release 2.1 (run 28). Each lane draw took 67 to 119 s on four cores
and each top draw 169 to 226 s on six. Every draw meets the bars of the
sign-off command. The results are given in the following table.

=====  ====  ============  ============  ==========================================
Level  Seed  All           Control       Survivors
=====  ====  ============  ============  ==========================================
Lane   1     27 of 30      19 of 20      Those of seed 1 in section 8.6
Lane   2     29 of 30      20 of 20      That of seed 2 in section 8.6
Lane   3     28 of 30      20 of 20      Those of seed 3 in section 8.6
Lane   4     30 of 30      19 of 20      That of seed 4 in section 8.6
Top    1     29 of 30      20 of 20      T1
Top    2     27 of 30      18 of 20      T2 to T6
Top    3     27 of 30      17 of 20      T7 to T12
=====  ====  ============  ============  ==========================================

Five mutants of these draws lie in the changed send condition, among them
``packer_credits != '0`` stuck at 0 (lane, seed 1), and all five are caught.
None changes ``tok_credit_q`` there. The top's survivors are given in the
following table, with the unit bench that
catches each where one does. The unit benches are not runs of the sign-off,
so the scores above do not count them.

====  =========================================  ==================================================
ID    Survivor                                   Reason, and the bench that catches it
====  =========================================  ==================================================
T1    Lane 1's head initialization writes at     The head table keeps its content from before the
      the lookup address (``init_active``        reset, which changes a token only by chance, as
      stuck at 0 in the address select)          in section 7. The lane unit bench's reset step
                                                 (section 8.3) catches it.
T2    Staging bank 1's enable stuck at 1         The bank reads while idle, which changes power and
                                                 nothing at the ports, as in section 7.
T3    Lane 1's queue head ignores an entry       Every entry into an idle lane starts one edge
      that is arriving (``arrival_valid``        late, which stays within the latency bound. The
      stuck at 0 in ``head_valid``)              lane unit bench's no-wait step (section 8.3)
                                                 catches it.
T4    Lane 3's ``compare_insert`` is not         Its input ``fetch_write`` is itself reset, so
      reset                                      the register is 0 from the second edge of any
                                                 reset, and a reset lasts at least four cycles.
T5    Bit 3 of lane 3's head initialization      The initialization writes the 256 entries in
      address inverted at the register           another order, still once each, and ends at the
                                                 same edge.
T6    Lane 1's BIST ``descending`` held at 0     Elements 3 and 4 run upwards, and a stuck bit is
                                                 still found in element 1 or 2, so flags and done
                                                 are unchanged. The March C- bench compares every
                                                 operation and catches it.
T7    Bit 3 of the word sum of lanes 0 and 1     The pair fits only at a sum of 8, so lanes 0 and
      stuck at 1 in the packer's fit check       1 no longer share a beat. The testbench's steady
                                                 round robin pairs other lanes. The packer bench
                                                 (section 10.1) catches it.
T8    The packer's second token of lanes 3       As T7 for lanes 3 and 2. The packer bench
      and 2 never taken                          catches it.
T9    Bit 1 of lane 1's head write address       Inserts go to another bucket than lookups read,
      inverted                                   so lane 1 loses its hash candidates. The
                                                 testbench's hash-only matches fall in other
                                                 lanes. The lane unit bench catches it in its
                                                 width step.
T10   Lane 0's BIST ``descending`` update        As T6. The March C- bench catches it.
      skipped in elements 1 to 4
T11   Lane 2's ``tok_words`` register loaded     The register is loaded at every edge that raises
      at every edge                              ``tok_valid`` as before, and ``tok_words`` is
                                                 read only with ``tok_valid``.
T12   Lane 3's BIST end of a descending          Elements 3 and 4 each make one operation, so lane
      element at every address                   3's engine is done early, which the AND of all
                                                 engines hides, as in section 7. The March C-
                                                 bench compares every operation and catches it.
====  =========================================  ==================================================

Each catch named in the table was seen on a copy of the source RTL with the
same change made by hand in the module, so in every instance of it (T1, T3, T6, T7, T8, T9 and T12; T7
and T8 also on lanes 0 and 2 and lanes 3 and 1), where the named bench
fails. For T1 and T3 the lane unit bench as it stood before run 28 passed,
and T7 and T8 are caught by the packer bench, which run 28 added. T10 was
not made by hand: read in the RTL, its change leaves ``descending`` at 0,
the effect of T6. The sign-off's own mutated netlists were not run in the
unit benches.

10.1 Packer bench
-----------------

``vac_top_packer_tb`` (``tests/unit/vac_top_packer_tb.sv``, run by ``make
unit``) drives the token ports of ``vac_top_packer`` as four lanes would,
and writes every beat at the edge after it is loaded, so the staging store
never holds the packer. For every ordered pair of lanes (f, s) it sends one
token of lane f - 1 alone, so that the round robin starts at f, then one
token of f and one of s at the same edge. Pairs of 1 + 1, 3 + 5 and 2 + 2
words must share one beat, f's token from word 0 and s's right behind it;
a pair of 5 + 5 words must go into two beats, f's first. Every beat is
compared word by word with the lane field filled in, and every packer
credit must come back. The source passes with 36 pairs placed together and
12 apart.
