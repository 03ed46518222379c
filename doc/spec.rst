.. ============================================================================
.. spec.rst : Abancay-VAC block specification
.. ============================================================================

=========================
Abancay-VAC Specification
=========================

1. Design
=========

Abancay-VAC compresses captured vertex records for the parameter buffer of the
tiler. A record is 128 bits and holds four FP32 attributes. Records arrive two
per cycle on a 256-bit valid/ready stream. The top steers each record by its
stream ID to one of four identical lanes. A lane compares the record with a
candidate found through a hash table and with the previous record of the lane,
emits a literal, exact-match or near-match token, and inserts the record into
its history window. The packer merges the tokens of the four lanes into 256-bit
beats, which pass through a staging store to the output stream.

The block runs at 1 GHz (1.000 ns) at the SS corner (0.63 V, 100 C) in ASAP7.
Parts of the 850 MHz grade (1.176 ns) take the same design, because timing
that closes at 1.000 ns also holds at the longer period. The block has two
levels. ``vac_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``). ``vac_top`` holds the rest of the logic and the staging store.
The sizes in the following table were measured on release 1.0 (run 10), as
the sign-off command counts them. Placed cells are counted without taps, end
caps and fill. Later releases add spare cells, hash off and timing repair,
and their counts stand in their run records.

=============  =================  =================  ==========================================
Level          Synthesized cells  Placed cells       Macros
=============  =================  =================  ==========================================
``vac_lane``   9,205 each         12,016 each        ``fakeram_256x128``, ``fakeram7_256x32``
``vac_top``    11,556 of its own  19,760 of its own  two ``fakeram7_64x256``
Block          48,376             67,824             10
=============  =================  =================  ==========================================

The lane parameter ``TOKEN_FIFO_DEPTH`` (allowed 4 to 12) is the sizing
parameter. After the first synthesis it was set to 12, the value whose lane
cell count came nearest the first estimate of 22,000 instances a lane (about
100,000 in the block). Even at that depth the lane synthesizes to less than
half of the estimate, and no logic is added to reach it. The top instantiates
the lanes without a parameter override.

2. Units
========

The units of the top are listed in the following table.

=====================  ==================================  ==========================================
Unit                   Instance                            Function
=====================  ==================================  ==========================================
Reset register         ``u_reset``                         Registers ``rst_n`` for the top
Ingress                ``u_ingress``                       Input registers, holds the accepted beat
Configuration decoder  ``u_ingress``                       Turns a configuration beat into entries
Distributor            ``u_ingress``                       Dispatches entries, computes ``in_ready``
Packer                 ``u_packer``                        Packer slots, beat register
Staging store          ``u_staging.u_bank0``, ``u_bank1``  Two 64x256 banks behind wrappers
Egress                 ``u_egress``                        Three-beat output buffer
Memory BIST            ``u_staging.u_mbist``               March C- on the staging banks
Test access            ``u_test_access``                   Collects BIST done and fail flags
=====================  ==================================  ==========================================

The units of a lane are listed in the following table.

=====================  ================================  ==========================================
Unit                   Instance                          Function
=====================  ================================  ==========================================
Reset register         ``u_reset``                       Registers the reset from the top again
Input queue                                              Credit-based queue of entries
Hash                                                     Masking and hash of the record
Head table             ``u_head``                        256x32 hash-head table
History window         ``u_history``                     256x128 window of records
Compare                                                  Exact and near compare, token choice
Token FIFO                                               ``TOKEN_FIFO_DEPTH`` tokens
Memory BIST            ``u_mbist``                       March C- on both lane macros
=====================  ================================  ==========================================

Every SRAM sits behind a wrapper (``vac_sram_256x128``, ``vac_sram_256x32``,
``vac_sram_64x256``) that also holds the BIST multiplexers. The testbench
plants faults by a fragment of the instance path, so the wrapper instances
must carry the names in the tables, wherever they sit in the hierarchy.

3. Formats
==========

3.1 Configuration packet
------------------------

A beat with ``in_cfg`` set is a configuration packet. Its fields are given in
the following table. Every other bit of ``in_data`` is ignored, and so are
``in_keep`` and ``in_sid``.

============  ==============  ===================================================
Bits          Field           Values
============  ==============  ===================================================
[1:0]         Width code      0 near-match off, 1 4 bits, 2 8 bits, 3 16 bits
[7:4]         Enables         Bit i enables near-match on attribute i
[8]           Flush           Empties the history window
[9]           Hash off        1 turns off the hash candidate
============  ==============  ===================================================

After reset the width code is 0, the enables are 4'b1111 and hash off is 0
in every lane. The delta width ``w`` is 0, 4, 8 or 16 for codes 0 to 3. A
configuration entry carries the same fields in ``rec_data[9:0]``.

The hash-off field was added in release 1.3. Earlier releases ignore bit 9
like the other bits outside the fields, and a producer must drive it to 0
unless it wants hash off. The other ignored bits may carry any value.

3.2 Tokens
----------

Every token begins with a header word. Its fields are given in the following
table. Fields that do not apply to a kind are zero.

=========  ===========================================================
Bits       Field
=========  ===========================================================
[31:29]    Kind: 0 filler, 1 literal, 2 exact, 3 near, 4 configuration
[28:27]    Lane
[26:23]    Stream ID (0 in a configuration token)
[22:15]    Reference window position (exact and near)
[14:13]    Width code (near: the record's, configuration: the new code)
[12:9]     Enables (configuration: the new enables)
[8]        Flush (configuration)
[7]        Hash off (configuration)
[6:0]      Zero
=========  ===========================================================

A configuration token echoes the hash-off field of its entry in bit 7. Bit 7
is zero in every other token.

The token kinds and their lengths are given in the following table.

=============  =======  ==================================================
Kind           Words    Words after the header
=============  =======  ==================================================
Literal        5        Attribute 0 in word 1 to attribute 3 in word 4
Exact          1        None
Near, w 4, 8   2        Delta field bits [31:0]
Near, w 16     3        Delta field bits [31:0], then bits [63:32]
Configuration  1        None
=============  =======  ==================================================

The delta field of a near token holds ``d_i``, the two's complement
difference of attribute i, in bits ``[i*w +: w]``. A disabled attribute
carries 0. Bits of the field above ``4*w`` are zero. A filler word is all
zero, and no header word is zero, because its kind is not 0.

4. Lane function
================

A lane takes the entries of its input queue in order, and the result is the
same as if each entry were finished before the next one starts. An entry is a
record or a configuration entry. The lane state is the write position
``wp`` (8 bits), the fill count (0 to 256), the width code, the enables and
the hash-off bit. The previous record is valid when the fill count is not
zero, and it is the window entry at ``wp - 1``.

4.1 Hash
--------

Each record takes the width ``w`` and the enables ``en`` of the lane when it
starts, however early its hash is computed. A hash computed when the record
is queued must therefore use the width code and enables that the
configuration entries queued ahead of it load, not those of the lane at that
time. The hash ignores the low ``w`` bits of every enabled attribute:

* ``m_i = en_i ? (a_i & ~((1 << w) - 1)) : a_i``
* ``x = m0 ^ rotl32(m1, 5) ^ rotl32(m2, 11) ^ rotl32(m3, 17)``
* bucket ``= x[7:0] ^ x[15:8] ^ x[23:16] ^ x[31:24]`` and tag ``= x[31:9]``

A head table entry holds a valid bit in [31], a window position in [30:23]
and a tag in [22:0]. The hash candidate is the window entry at position ``p``
of ``head[bucket]`` when the entry is valid, its tag equals the record's tag,
and ``p`` was written since the last flush, that is
``((wp - 1 - p) mod 256) < fill`` with ``wp`` and fill as at the record's
start. The head table is not cleared by a flush. A stale entry fails the
position check or, if its position was written again, the full compare.

4.2 Compare
-----------

The record is compared with the hash candidate and with the previous record.
The first rule that holds decides the token:

1. Exact with the hash candidate.
2. Exact with the previous record (position ``wp - 1``).
3. Near with the hash candidate.
4. Near with the previous record.
5. Literal.

Exact means that all four attributes are equal, whatever the enables. Near
applies only when ``w`` is not 0. For every enabled attribute the wrapped
32-bit difference ``d_i = a_i - r_i`` must lie in ``[-2^(w-1), 2^(w-1) - 1]``,
and every disabled attribute must be equal.

Two attributes are equal when their 32-bit words are equal bit for bit. This
holds for an exact match and for the disabled attributes of a near match
alike. IEEE 754 equality does not apply, because an exact token carries no
data and the reader must rebuild the record from the reference alone.
Positive and negative zero (``0x00000000`` and ``0x80000000``) therefore
differ, and a NaN equals only a NaN with the same bits.

A record also takes the hash-off bit of the lane when it starts. While that
copy is set, rules 1 and 3 do not apply, and every exact or near token of the
record refers to the previous record (``wp - 1``). The hash and the candidate
lookup still take place, and the insert of section 4.3 is unchanged.

4.3 Insert
----------

After the compare, every record is inserted. ``head[bucket]`` is written with
``{1, wp, tag}``, the window entry at ``wp`` with the record, ``wp`` is
incremented modulo 256, and the fill count is incremented up to 256.

4.4 Configuration entries
-------------------------

A configuration entry takes a start slot like a record. When it starts, it
loads the width code, the enables and the hash-off bit, and if its flush bit
is set it clears ``wp`` and the fill count, which also makes the previous
record invalid. It accesses no SRAM. It emits a configuration token with the
new fields. A record behind it takes the new configuration, and a record
ahead of it keeps its own. A flush takes effect after the insert of the
record ahead. If the two fall on one edge, the flush wins.

Records inserted while hash off is set still write their head entries, so
the table is warm when the bit is cleared again.

4.5 Head table initialization
-----------------------------

After every reset the lane writes all 256 head entries with zero, one per
cycle, before it takes an entry. Then it returns its input-queue credits.

5. Lane pipeline
================

The lane starts an entry at most every second edge. An entry started at edge
E0 uses the SRAMs as given in the following table. Record n+1 starts at E2 of
record n at the earliest.

======  =====================  ======================  ==============================
Edge    Head table             History window          Logic
======  =====================  ======================  ==============================
E0      Read bucket of n       Write of record n-1     Hash of n from the queue head
E1      Write bucket of n      Read candidate of n     Head out, tag and position check
E2      Read bucket of n+1     Write record n at wp    Candidate registered
E3      Write bucket of n+1    Read candidate of n+1   Compare registered
E4                                                     Token in output register or FIFO
======  =====================  ======================  ==============================

Each macro does one access per cycle, so the schedule has no port conflict.
Record n+1 reads a head table and a window that already hold record n, and no
forwarding path is needed. The path from the head table output through the
tag and position check to the history address is the lane loop. It closes in
one cycle and is not pipelined. A candidate at position ``wp`` (possible only
with a full window) is read at E1 before the record overwrites it at E2, so the
token refers to the old entry.

A configuration entry loads its hash-off bit at E1, one edge after its start,
and a record reads the bit at its E2. Entries start at least two edges apart,
so a record sees the bit of every configuration entry ahead of it and of none
behind it.

The token of an entry goes to the lane output register at E4 when the token
FIFO is empty, and into the FIFO otherwise. The lane starts its oldest entry
at the first edge that its rhythm allows at which fewer than
``TOKEN_FIFO_DEPTH`` of its tokens have been started and not yet sent on
``tok_valid``. A token still counts at the edge at which it enters the lane
output register. The lane sends a token only with a packer credit.

6. Distribution and admission
=============================

6.1 Distribution
----------------

An accepted beat is held in the ingress register (acceptance edge ``a``).
Records go to lane ``sid[1:0]``, slot 0 before slot 1. A configuration beat
becomes one entry for every lane. A beat with ``in_cfg`` and ``in_keep`` both
zero is accepted and dropped.

The distributor dispatches an entry by writing it into the lane's port
register (``rec_valid``, ``rec_data``, ``rec_sid``, ``rec_cfg``). It dispatches
at most one entry to a lane per edge, at most one every second edge (the lane
rhythm), and only with a credit for that lane. An entry accepted at edge
``a`` is dispatched at edge ``a + 1`` at the earliest. Entries that cannot
leave yet wait in the distributor, at most two for each lane.

6.2 Admission rule
------------------

The stream IDs arrive late in the cycle, so ``in_ready`` cannot depend on the
beat being offered. It is a register, and the value for edge ``k + 1`` is
computed at edge ``k`` from the state after edge ``k``, which includes the
beat accepted at ``k``. For each lane L let H be the number of entries
waiting in the distributor for L after edge ``k``, G be 1 if an entry was
dispatched to L at edge ``k``, and C be the value of the credit counter of L
after edge ``k`` (a credit captured at ``k`` is not yet counted). Then
``in_ready`` is high at edge ``k + 1`` exactly when every lane meets

* ``H + G <= 1``, and
* ``C >= 1``,

and the top is out of reset, ``mbist_mode`` is low, and every lane has returned
its initial credits.

6.3 Bounded waits
-----------------

A beat accepted at ``k + 1`` has its no-wait dispatch edge at ``k + 2``. The
rule leaves three states for a lane. With H = 0 and G = 0 the lane can take an
entry at ``k + 1`` or later. With H = 0 and G = 1 it can take one at ``k + 2``.
With H = 1 and G = 0 the held entry leaves at ``k + 1`` and the next entry at
``k + 3``. In every case the first record of the new beat for the lane is
dispatched by ``k + 3`` and a second record for the same lane two edges later,
by ``k + 5``. The dispatch wait is therefore at most 1 edge for the first
record of a beat for a lane and at most 3 edges for the second. Credits never
delay a dispatch without backpressure (section 7).

Streams that are spread evenly keep ``in_ready`` high. In such a stream each
beat carries two records for two different lanes, and every lane gets a
record every second beat. A lane then has H = 1 and G = 0 after the beat that
brings its record, and H = 0 after the next beat. A beat with two records for
one lane is accepted, and closes ``in_ready`` for two cycles.

7. Credits and pools
====================

Both partition interfaces use credits. The pool sizes are set in
``vac_pkg`` and are given in the following table.

==================  ==========  =============================================
Pool                Entries     Counter
==================  ==========  =============================================
Lane input queue    4           Top, per lane, zero after reset
Packer slots        4           Lane, reset to 4
==================  ==========  =============================================

A credit pulse is driven by a register on one side and captured in a register
on the other, and the receiver may spend it at the edge after the capture. An
input-queue credit is returned at the edge the entry starts. An entry
dispatched at ``d`` without waits starts at ``d + 2``, so its credit is
captured at ``d + 3`` and spent at ``d + 4`` at the earliest. At one entry
every second edge at most two credits are in flight, and the pool of 4 never
runs out without backpressure.

A packer credit is returned at the edge the packer places the token. A slot
freed at edge ``f`` is captured by the lane at ``f + 1``, a token sent on it
at ``f + 2`` is in the slot at ``f + 3`` and can be placed at ``f + 4``. Four
slots therefore carry one token per edge from a single lane, which is the
packer's rate when one lane drains alone.

8. Packer, staging store and egress
===================================

The packer holds the tokens of each lane in its slots, in order. At each edge
it places up to two tokens into the beat register, the first from word 0 and
the second right behind it, and fills the other words with zero. A token is
eligible from the edge after its capture. The first token is taken round
robin over the lanes whose oldest slot holds a token, starting after the last
lane taken at an earlier edge. The second token is the oldest of the next
requesting lane in the same order, and it is placed only if both fit in eight
words. Otherwise only the first is placed and no other lane is searched. A
token never straddles two beats.

A beat register that holds tokens is written to the staging store at the next
edge. Beat k (counted from reset) goes to bank ``k mod 2`` at address
``(k / 2) mod 64``, and the egress reads the beats in the same sequence. The
store holds 128 beats. When the packer's write and the egress read want one
bank at one edge, the read wins and the packer holds its beat for one cycle.
The packer takes no tokens at an edge where its beat register must hold (bank
conflict or store full).

The egress keeps a three-beat output buffer that drives ``out_valid`` and
``out_data`` from registers. A staging read is issued only when the buffer
has room for it even if no beat leaves before it lands, so ``out_ready``
acts on the buffer alone and never on the staging banks. With ``out_ready`` high a beat written at edge
``w`` is read at ``w + 1``, is in the output register at ``w + 2`` and is
transferred at ``w + 3``. The staging-to-output delay is D = 3.

9. Ordering rules
=================

The order of entries is kept within each lane, from the input stream through
the input queue, the lane, the token FIFO and the packer slots. Records of
one stream ID go to one lane, so their tokens leave in input order. A
configuration beat is one entry in every lane, behind every record accepted
before it and ahead of every record accepted after it. Tokens of different
lanes may interleave in any order in the output, and every token carries its
lane and stream ID. Beats leave in the order in which they were written, once
each.

10. Requests on one resource
============================

The outcome where two requests meet on one resource is given in the
following table.

======================================  ===================================================
Case                                    Outcome
======================================  ===================================================
Two records of one beat, one lane       Slot 0 first, slot 1 two edges later
Configuration beat between records      Ordered in every lane as accepted
Flush with records in flight            Ahead of it inserted, behind it see an empty window
Flush and insert of the record ahead    On one edge the flush wins
Record n+1 and insert of record n       n+1 sees n (section 5)
Candidate at the write position         Read before the overwrite, old entry is used
Head read and window write, one edge    Different macros, no conflict
More than two eligible tokens           Passed-over tokens first, then round robin
Two tokens over eight words             Second token waits for the next beat
Packer write and egress read, one bank  Read wins, packer holds one cycle
Staging store full                      Packer holds, lanes stop on packer credits
Input-queue credits at zero             Dispatch waits, ``in_ready`` closes (section 6.2)
Packer credits at zero                  Lane stops sending, then stops starting entries
Head initialization and entries         No entry before the lane returns its credits
Functional and BIST access to an SRAM   ``mbist_mode`` selects one, never both
======================================  ===================================================

11. Latency and throughput
==========================

11.1 No-wait path
-----------------

The latency of a record is the staging write edge of its token minus its
acceptance edge. The path of a record that never waits is given in the
following table.

======  ================================================
Edge    Step
======  ================================================
a       Beat in the ingress register
a+1     Entry in the top's lane port register
a+2     Entry in the lane input register, hash
a+3     E0, head read
a+4     E1, history read
a+5     E2, candidate registered
a+6     E3, compare registered
a+7     E4, token in the lane output register
a+8     Token in the packer slot
a+9     Token placed in the beat register
a+10    Beat written to the staging store
======  ================================================

11.2 Waits and worst case
-------------------------

Without backpressure a record can wait in two places. The dispatch wait is at
most 3 edges (section 6.3). The lane then starts the entry without a wait,
because entries reach it no faster than its rhythm and its FIFO is empty. A
token waits at most 1 edge for the packer, by the following argument. Each lane
delivers at most one token every second edge, so at most four tokens arrive in
any two consecutive edges. Passed-over tokens go first and at most two remain
after each edge, so with tokens that fit two to a beat every token is placed
at most one edge after it becomes eligible. The beat is written at the next
edge with no further wait. The worst case is 10 + 3 + 1 = 14 edges, one below
the specification's limit of 15.

The margin to the limit is one edge. A change to the RTL for timing may add
at most one edge in total between acceptance and the staging write, and
each such change states its cost in edges. It must keep the lane loop in one
cycle and the lane's rhythm of one entry every second edge.

11.3 Backpressure and output saturation
---------------------------------------

Backpressure is any of ``out_ready`` low, a full staging store, a bank
conflict hold, or output saturation. Output saturation means that tokens
wait in the packer slots only because at most two tokens and at most eight
words are placed per edge (for example a stream of 5-word literals, one per
beat). With ``out_ready`` held high the store never fills and the banks never
conflict, so output saturation is the only backpressure left.

11.4 Port-level rule
--------------------

The testbench measures latency at the ports, in runs with ``out_ready`` held
high, as the output transfer edge of the token's beat minus D and minus the
acceptance edge. A record delayed by output saturation is output-limited, by
the rule given in the Abancay-VAC Verification, section 1.4 (Latency rule).
``latency_max_cycles`` is the largest latency over the records that are not
output-limited, and the testbench also prints
``FIGURE output_limited_records N``. In a run whose tokens all fit two to a
beat (four words or less, or pairs that the packer can place together) no
record can be output-limited, so N must be 0 there.

11.5 Throughput
---------------

Four lanes take two records per cycle when streams are spread evenly. The
output carries two records per cycle when tokens take at most four words, two
to a beat. The peak workload is near-matches at ``w = 16`` (3-word tokens) on
all four lanes at full rate. It must reach 1.99 records per cycle or more over
at least 2,000 cycles after the pipeline has filled.

12. Reset
=========

``rst_n`` is synchronous and active low. It is registered once at the top
(``vac_reset_reg``) and again in each lane, so a lane leaves reset one edge
after the top. Reset clears every control register. Data registers and SRAM
contents may keep their values. The ``in_ready`` and ``out_valid`` registers
take ``rst_n`` from the port directly, so no transfer happens on either
stream at the edge after an edge where ``rst_n`` is sampled low.

12.1 Minimum length
-------------------

Let ``rst_n`` be sampled low at edges ``r`` to ``r + N - 1``. The top is
cleared at edges ``r + 1`` to ``r + N`` and a lane at ``r + 2`` to
``r + N + 1``. The timeline is given in the following table.

=====================  ==================  =======================================
Signal                 Last pulse          Captured
=====================  ==================  =======================================
Top to lane            Edge ``r``          Lane, edge ``r + 1``, cleared at ``r + 2``
Lane to top            Edge ``r + 1``      Top, edge ``r + 2``, must be in reset
=====================  ==================  =======================================

The top must still be in reset at ``r + 2``, so N must be at least 2. With a
lane reset path of S register stages the bound is ``N >= S + 1``. At release
the top sends nothing to a lane before it has captured that lane's first
credit, so pulses from the top are never lost in a lane that is still in
reset. The minimum assertion is 4 cycles, which covers up to three register
stages in the lane reset path, should timing closure add them.

12.2 After release
------------------

Let ``rst_n`` be sampled high first at edge ``q``. The top runs from
``q + 1``, the lanes from ``q + 2``. The lanes initialize their head tables
for 256 cycles and then return four credits each, one per edge. ``in_ready``
rises after the top has counted every credit, about 262 edges after ``q``.
The testbench waits for ``in_ready`` and must not assume an exact count.

12.3 Reset during traffic
-------------------------

A reset drops every record, entry and token inside the block. Beats and tokens
already transferred at the ports stand. After the release the lanes start
with the reset configuration, an empty window and a cleared head table, and
the staging store starts again at beat 0. The output after the release
carries only tokens of records accepted after it.

``mbist_mode`` and ``test_mode`` change only while ``rst_n`` is asserted.

13. Modes
=========

The block has three modes, given in the following table.

==============  ==========  ===============  ===========  ==============
Mode            ``clk``     ``test_mode``    ``scan_en``  ``mbist_mode``
==============  ==========  ===============  ===========  ==============
``func``        1.000 ns    0                0            0
``scan_shift``  10 ns       1                1            0
``mbist``       1.000 ns    0                0            1
==============  ==========  ===============  ===========  ==============

Parts of the 850 MHz grade run ``func`` and ``mbist`` at 1.176 ns.

In ``mbist`` mode ``in_ready`` and ``out_valid`` stay low and the BIST engines
own every SRAM port. The SRAM contents are lost, and the head tables are
initialized again after the reset that ends the mode.

14. Memory BIST and test access
===============================

Each lane has one engine (``vac_mbist``) for its two macros, which are both
256 deep, and the top has one for its two banks (64 deep). An engine runs
March C- on both memories at once with solid backgrounds:

* up or down (w0), up (r0, w1), up (r1, w0),
* down (r0, w1), down (r1, w0), up or down (r0).

Every read is compared one cycle later. An engine starts once after reset,
at the first edge where its enable (``mbist_mode``) and ``start`` are high.
It takes 10 cycles per address, 2,560 cycles in a lane and 640 in the top.
``done`` and ``fail`` are sticky until reset.

The test access unit registers ``mbist_start`` to every engine. It drives
``mbist_done`` as the AND of every engine's done, no later than 2,600 cycles
after ``mbist_start`` is taken, and ``mbist_fail`` from the fail flags. The
fail bit map is given in the following table.

==========  ======================================
Bit         Memory
==========  ======================================
2L          Lane L history window (``u_history``)
2L + 1      Lane L head table (``u_head``)
8           Staging bank 0 (``u_staging.u_bank0``)
9           Staging bank 1 (``u_staging.u_bank1``)
==========  ======================================

15. Scan and clock gating
=========================

Every flip-flop is a scan flip-flop. The block has ten chains: chains 2L and
2L + 1 in lane L, chains 8 and 9 in the top. The scan ports exist in the RTL of
both levels, where ``scan_out`` is tied low, and the chains are inserted and
stitched by the flow after global placement. Chains in one level are balanced
in length.

A chain is ordered by clock-gate branch first and by placement within a
branch, so it passes from the registers of one clock gate to those of another
only between branches. At each such change a lockup latch (DLLx1, open while
the clock is low) is clocked by the launching branch, so the next flop sees
the bit half a cycle after the launching edge. The latch adds no shift stage.

Wide data registers with an enable are clock gated through ``vac_clock_gate``
around the kit's ICG cell. Its test enable is ``test_mode``, so every gate is
open in ``scan_shift``. Gated registers include the ingress register, the lane
input queue, the candidate register, the token FIFO, the packer slots, the
beat register and the output buffer.

16. Timing
==========

16.1 Constraints
----------------

Uncertainty is 35 ps for setup and 8 ps for hold in every mode. Cells and
nets carry a derate of 5%, early and late. Setup is checked at SS and hold at
SS and FF. The setup slack must be at least 50 ps (5% of the period) at SS in
every mode, at each level on its own and in flat timing across the
hierarchy. Every top input is captured in a register and every top output is
driven by one.

16.2 Timing budgets
-------------------

The top port budgets are given in the following table, against the mean
clock arrival at the port registers, with a ``BUFx4_ASAP7_75t_R`` driver and
a 10 fF load.

==============  ==============  ==============
Mode            Input delay     Output delay
==============  ==============  ==============
``func``        530 ps          590 ps
``mbist``       530 ps          590 ps
``scan_shift``  45% of period   50% of period
==============  ==============  ==============

The input budget is the output path of the capture block and the output
budget the wire across the tiler to the writer. Neither depends on the
block's clock, so at 1.000 ns an input keeps 470 ps inside the block and an
output 410 ps.

The test ports ``scan_in``, ``scan_out``, ``mbist_done`` and ``mbist_fail``
carry the same budgets in ``func`` and ``mbist`` as the data ports. Their
registers and buffers are placed at their pins, or the port is registered
at the top. A timing exception on a test port in ``func`` needs a written
reason and a proof or an assertion. The ends of the lane chains lie too far
from their pins for a placement to meet the output budget, so they reach
``scan_out[7:0]`` through a gate on ``scan_en``, and these eight ports are 0
while ``scan_en`` is low.

The budget of a path inside the block is the period less the uncertainty,
the slack floor and the clock-to-output and setup of its end points, counted
from the mean clock arrival and before on-chip variation and skew. An RVT
flop at SS has 86 ps clock-to-output and 29 ps setup. An SRAM's typical view
under the slow derate of section 16.4 has 365 ps clock-to-output
(218 ps x 1.672) and 84 ps setup (50 ps x 1.672). The budgets at 1.000 ns are
given in the following table.

=========================================  ======  ==============================
Path                                       Budget  Derivation (ps)
=========================================  ======  ==============================
Register to register                       800 ps  1000 - 35 - 50 - 86 - 29
Register to SRAM input                     745 ps  1000 - 35 - 50 - 86 - 84
SRAM output to register                    521 ps  1000 - 35 - 50 - 365 - 29
Lane loop (head table to history address)  466 ps  1000 - 35 - 50 - 365 - 84
Top input port to register                 356 ps  1000 - 530 - 35 - 50 - 29
Register to top output port                239 ps  1000 - 590 - 35 - 50 - 86
=========================================  ======  ==============================

16.3 Lane port budgets
----------------------

Every functional lane port is driven by a register and captured directly in a
register on the other side. The budgets split the top's register-to-register
path with its wire across the lane boundary and are checked by flat timing
across the hierarchy. They are listed in the following table.

================================================================  =========  ==========================
Lane ports                                                        Direction  Budget
================================================================  =========  ==========================
``rst_n``, ``rec_valid``, ``rec_data``, ``rec_sid``, ``rec_cfg``  in         Derived in the constraints
``tok_credit``                                                    in         Derived in the constraints
``rec_credit``, ``tok_valid``, ``tok_data``, ``tok_words``        out        Derived in the constraints
Test ports                                                        in, out    Derived in the constraints
================================================================  =========  ==========================

16.4 SRAM timing view
---------------------

The SRAM macros have only a typical timing view. Their arcs carry a 10%
derate, and at SS they are scaled further by the SS/TT delay ratio of kit
cells (the FF/TT ratio for hold). The ratio is measured on kit cells and
recorded in the constraints. At SS the late derate is 1.672 and the early
derate 0.90. The clock-to-output of 365 ps after derate starts the lane
loop. Every timing figure that rests on this view is an estimate.

17. Floorplan
=============

The outline is an L. The tiler's primitive-list block takes the north-east
quarter of the bounding box, and no pin or lane pin edge faces that notch.
Utilization is measured on the routed design (scan, clock tree and repair
buffers included) against 54% in a lane and 52% at the top, where each lane
counts as a macro. The first estimates are a lane of about 68 um by 132 um
and a bounding box of about 327 um square. The outline is derived from the
first full pass and fixed at RTL freeze. Release 2.0 keeps the outline, pins
and macro places of release 1.3. The placement is given in the following
table.

=========================  ================================================
Region                     Contents
=========================  ================================================
North-west quarter         Lanes 0 and 1 against the north edge
South-east quarter         Lanes 2 and 3 against the notch
South-west quarter         Ingress and distributor west, packer and banks south
Strip below lanes 0 and 1  Top routing and repeaters to the lane pins
Strip below lanes 2 and 3  Record and token buses to lanes 2 and 3
=========================  ================================================

The channel between two lanes is at most 12 um. Every lane pin lies on the
lane's south edge. Record and test pins are on the west edge of the top and
token pins on its south edge. In a lane both SRAMs lie along the north edge
with their pins toward the logic, and in the top the banks face the packer.
Lanes route signals on M1 to M6 and the top on M1 to M7. Over a lane the top
routes only on M7. M8 and M9 carry only power.

The block has one clock, ``clk``, at both levels, and no asynchronous
crossing. The top's clock tree reaches each lane's clock pin on its south
edge, and the lane builds its own tree from there.

Both levels carry spare cells for later metal-only changes, in the groups
that release 1.2 introduced. Release 2.0 is a new base, so every group was
free again. Release 2.1 uses one NOR2 of the lane's group 0 for the packer
credit of section 7, and later metal-only changes are made on the spares
left. Groups are placed after global placement where the logic lies, so
that every register lies within 15 um of a group in a lane and within 25 um
at the top.
The contents of a group are given in the following table. All cells are RVT.

===============  ======  ==================================================
Cell             Count   Connection in the base layers
===============  ======  ==================================================
NAND2x1          2       Inputs on the group's tie-low cell, output open
NOR2x1           2       Inputs on the group's tie-low cell, output open
INVx1            2       Input on the group's tie-low cell, output open
BUFx2            1       Input on the group's tie-low cell, output open
AO22x1           1       Inputs on the group's tie-low cell, output open
XOR2x1           1       Inputs on the group's tie-low cell, output open
SDFHx1           1       Ungated clock, D tied low, in a scan chain
TIELOx1          1       Drives the inputs above
===============  ======  ==================================================

The spare gates are kept from resizing and removal. The spare flip-flop is a
sink of the ungated clock tree and a link of an existing scan chain, so the
chain count and scan ports are unchanged and only the chain lengths grow.
Spares add no function and change no port. No decap cells are placed, because
the fill after detailed routing would need them to keep spacing to routed
wires and their M1 shapes would crowd the pins of the spares.

18. Power grid
==============

The lane grid uses the M1 rails, M5 straps across the SRAM supply pins and M6
straps, which are the lane's supply pins. The top grid uses M7, M8 and M9
straps over the whole L, and its M7 straps reach the lanes' M6 pins. Bumps
lie on a 50 um grid over the L, alternating VDD and VSS, and enter at M9.

The static drop is checked per rail on the grid as built, and the drops of
the two levels add. At the peak-workload power a lane may drop 0.5% of the
supply and the top 1.9%. The two levels added must stay within 3% at 1.25
times the peak-workload power. Because the drop is linear in the current,
3% at 1.25 times peak is 2.4% at peak, which is the sum of the two shares.
Each share is checked at peak power and the 3% on the sum at 1.25 times
peak, and no figure is scaled twice.

The peak-workload power is that of the 1.000 ns clock, which raises the
dynamic power by a factor of 1.176 over the 850 MHz releases, and it
includes the leakage of the LVT and SLVT cells that timing repair places
in failing cones. The SRAM loads for the
analysis are 6 mW for each ``fakeram_256x128``, 2 mW for each
``fakeram7_256x32`` and 5 mW for each ``fakeram7_64x256``. A grid that
misses a limit is strengthened and never thinned.

The top's analysis loads each lane with the power of the lane's own workload
run, and the run fails if a lane draws zero. The grid that meets the IR limit
is the grid that is routed and timed.
