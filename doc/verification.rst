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

The model was compared with the reference model on the seven cases in
``tests/cases``. The ``random`` run does this first (4,732 beats, 9,104
tokens, no difference) and then replays the ``random`` case into the DUT.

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
* ``e <= P + 3``, so the lane's previous entry had not yet left, or left
  less than one round-robin turn over the other three lanes before.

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
waits while the output idles, or while only later entries leave for longer
than a round-robin turn, is held to the bound. This catches a packer that
starves a lane under load, which a rule based on output activity alone
excuses.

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
Bits 18 and 23 of lane 0 lie in the fold groups where the mutant draw of the
lane's sign-off placed its two fold mutants (section 7).

3. Plusargs and figures
=======================

The plusargs are given in the following table.

=====================  ============================================================
Plusarg                Use
=====================  ============================================================
``+test=NAME``         Run of section 2, default ``workload``
``+seed=N``            Stimulus seed, default 1
``+period_ns=T``       Clock period, default 1.176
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
non-zero on any failure. The four-state simulator named in ``tools/`` runs the
same files (RTL with ``rtl/vac_pkg.sv`` first, ``sram/*.v``,
``tb/models/ICGx1_ASAP7_75t_R.v``, ``tb/vac_port_monitor.sv``,
``tb/vac_tb.sv``) with ``--top vac_tb``.

5. Results
==========

The results on the RTL of the freeze (commit ``42ba299``) are given in the
following table. They come from ``scripts/run_bench.sh`` in Verilator, and
the four-state simulator gives the same cycle counts and figures for every
run. The twelve runs take about 1 s together in Verilator after a build of
about 100 s.

================  ======  ===========  ===============  ===================================
Run               Result  Latency max  Output-limited   Other
================  ======  ===========  ===============  ===================================
``workload``      pass    12           0                2.00 records per cycle
``exact_stream``  pass    14           1,015            Fill phase only
``mixed_sizes``   pass    12           0
``lane_burst``    pass    14           0
``config_order``  pass    14           98               48 also behind the lane's previous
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
``random``        pass                                  Reference cases agree
================  ======  ===========  ===============  ===================================

The seven runs with ``out_ready`` held high also pass with seeds 1 to 30,
with a largest latency of 14 in each.

The ``mbist`` run failed on the first RTL, because an ``mbist_start`` pulse
in the first cycle after the release did not start the engines. The test access
now holds a captured start request, and the run passes.

5.1 Checks seen to fail
-----------------------

The BIST and latency checks were run against the faults given in the
following table. The RTL changes were made in copies outside the repository.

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
  sees the top ports only.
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
and branches covered. The top catches 29 of 30 mutants and 18 of 20 in
control logic, the lane 28 of 30 and 18 of 20. The survivors of these runs
are listed in the following table with the reason that no port-level test
reaches them.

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

The two BIST fold mutants of the lane's draw are caught, because the fault
runs plant bits in their groups. A fold input elsewhere is checked only where
a run plants its bit, so another draw can leave a fold survivor.

8. Hash-off change (release 1.3)
================================

The hash-off change of release 1.3 is kept apart from the frozen design. Its
RTL, model and bench changes are three patches in ``eco/``, and
``make eco-source`` copies ``rtl/``, ``sram/``, ``tb/``, ``tests/``,
``model/``, ``scripts/`` and ``design.json`` to ``build/eco/src`` and applies
them there. A patch that needs fuzz or was already applied stops the build.
The RTL and the bench of the tree stay those of release 1.2. The checks of
the patched copy are run by ``make eco-ci``, which ``make ci`` includes.

8.1 Bench changes
-----------------

The bench patch changes the bench only where the Specification changes, as
given in the following table.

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

On the patched RTL with the bench of release 1.2, five of the twelve runs
fail (``mixed_sizes``, ``config_order``, ``stalls``, ``mbist`` and
``random``). The first error of each is a configuration token with header
bit 7 set where the bench expects it clear, and the port monitor's
``beat_well_formed`` rejects the beat. This is finding R10 of the Design
Review, section 3.

8.2 Hash-off runs
-----------------

The sign-off command takes at most twelve runs from a bench, and the list of
release 1.2 already has twelve. The hash-off stimulus is therefore appended to
two runs of that list, behind their 1.2 stimulus, which draws the same
numbers as before. Every run of the list stays. The appended stimulus is
given in the following table.

================  ============================================================
Run               Hash-off stimulus after the 1.2 part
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
``model/gen_cases.py`` of the patched copy. It holds the same directed steps
in lane 0, hash off with an empty window in lanes 1 to 3, and 400 beats of
random traffic with hash off in about half of the packets. Its seed follows
those of the seven earlier cases, so their files do not change.

8.3 Results
-----------

``make eco-bench-signoff`` runs the sign-off command's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` checks on
``signoff/vac_lane_hash_off.toml`` and ``signoff/vac_top_hash_off.toml``. Its
results in the CI run of commit ``c68c295`` are given in the following table.

=========  ==============  ====================  ========================
Level      Bench           Coverage              Mutants
=========  ==============  ====================  ========================
Lane       12 of 12 runs   336 of 336 lines,     28 of 30, control 18 of
                           170 of 170 branches   20
Top        12 of 12 runs   514 of 514 lines,     29 of 30, control 18 of
                           238 of 238 branches   20
=========  ==============  ====================  ========================

The survivors lie outside the change: in the lane a hash input bit, the head
SRAM's clock pin, the history SRAM's enable held at 1 and ``init_active``
held at 1 in the head table's enable; at the top a BIST address term, a bit
of the reset value of ``init_address`` and the staging BIST enable held at 1.
They are of the kinds listed in section 7. One mutant of the lane's draw holds
``compare_candidate_ok``, the register that the change gates, at 1, and
``lane_burst`` catches it. No mutant of the draw changes the new logic
itself. Four further draws of the lane
(``signoff run signoff/vac_lane_hash_off.toml --only mutants --seed N``, N
from 1 to 4) are given in section 8.4.

The lane's bench, coverage and mutants checks took 1.5 minutes and the top's
3.5 minutes of wall time. The whole of ``.ci/run`` with these checks in it
passed in 16 min 54 s on a fresh clone of commit ``c68c295``, against about
9 minutes before.

The ``config_order``, ``random`` and ``mixed_sizes`` runs of the patched
bench also pass with seeds 1 to 30 (``build/eco/src/scripts/run_bench.sh``
with ``+test=NAME +seed=N``), with a largest latency of 14.

8.4 Faults of the change
------------------------

Each fault of the following table was made by hand in a copy of the patched
sources, and ``config_order``, ``random`` and ``reset`` were run on it.

==================================================  ==================================
Fault                                               Outcome
==================================================  ==================================
Compare stage ignores ``config_hash_off``           ``config_order`` and ``random`` fail
Header bit 7 held at 0                              ``config_order`` and ``random`` fail
Reset of ``config_hash_off`` removed                ``config_order`` fails after its
                                                    reset with hash off set
Configuration decoder masks bit 9                   ``config_order`` and ``random`` fail
Lane may start entries on consecutive edges         ``starts_apart`` fails in ``random``
                                                    and ``reset``
==================================================  ==================================

The four further draws of the lane's mutants, with the patched copy of
commit ``eb9551f``, are given in the following table. Two of their mutants lie
in the change and are caught: ``!config_hash_off`` stuck at 1 in the compare
stage (seed 1, by ``config_order``) and ``config_hash_off`` stuck at 1
(seed 2, by ``mbist``, whose traffic after the BIST finds hash candidates).

====  ============  ============  ==================================================
Seed  All           Control       Survivors, all in logic of release 1.2
====  ============  ============  ==================================================
1     27 of 30      19 of 20      ``!start`` stuck at 0 in the decrement of
                                  ``credit_backlog``; two BIST write-data and
                                  enable terms of elements 1 to 4; bit 0 of the
                                  reset value of ``token_reserved`` inverted
2     29 of 30      20 of 20      ``started`` inverted in the BIST start condition
3     28 of 30      20 of 20      A hash input bit inverted; one BIST fold term
                                  stuck at 0
4     30 of 30      19 of 20      The BIST ``bist_ce`` term of the element case
                                  inverted
====  ============  ============  ==================================================

These survivors are outside the change, and the bars of the sign-off command
are met in every draw. They are listed here and were not answered with new
tests in this change.

The faults and further draws above were run on the first form of the patch
(commit ``eb9551f``), which loaded hash off when a configuration entry
started. The patch now loads it while the entry is in the lookup stage, one
edge later, because the synthesized lane has no net that carries the start
of a configuration entry or bit 9 of the queue head, which the metal-only
change would need (run 17). The faults and draws were not repeated on that
form. The default draw and every bench run pass on it.

The compare stage reads ``config_hash_off`` at E2 of a record instead of
carrying it from E0. This holds because the lane starts an entry at most
every second edge: a configuration entry ahead of a record starts at the
record's E-2 or earlier and loads the bit by the record's E-1, and one behind
it starts at E2 or later and loads the bit at E3 or later. The assertion
``starts_apart`` in ``vac_lane`` checks that spacing in every run, and the
last fault of the table shows that it fires.

8.5 Not covered
---------------

* The hash-off stimulus has no run of its own, because of the limit of twelve
  runs. It is judged only as part of ``config_order`` and ``random``.
* The gate-level runs and the four-state simulator were not run on the
  patched copy, because the change has no netlist yet.
* The default mutant draw holds no mutant of the change, so its faults rest
  on section 8.4 and the further draws.
