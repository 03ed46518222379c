.. ============================================================================
.. interface.rst : ports, handshakes and formats seen at the ports
.. ============================================================================

=======================================
Abancay-VAC Port and Register Interface
=======================================

1. Conventions
==============

The block is seen through two valid/ready streams, a reset, and the scan and
BIST ports. It has no addressable registers. Its lane configuration is set by
configuration packets on the input stream and can be read back from the
configuration tokens on the output stream, and the BIST result is read on
``mbist_done`` and ``mbist_fail``. Every figure that this document does not
give is stated once in the Abancay-VAC Specification, which is cited below by
section number and title.

Release 2.1 has the ports and formats of release 1.3 and replaces it
without change at the ports. Its clock is given in the Specification,
section 13 (Modes). Its lane spends a returned packer credit at the edge
after the capture (Specification, section 7), where the lane of release 2.0
spent it one edge later.

Edge k is the k-th rising edge of ``clk``. A transfer happens at an edge
where valid and ready are both high. Every top input is captured in a
register and every top output is driven by one, so no output depends on an
input of the same cycle.

2. Top ports
============

The ports of ``vac_top`` are listed in the following table.

================  =====  =====  =====================================================
Port              Dir    Width  Use
================  =====  =====  =====================================================
``clk``           in     1      Core clock
``rst_n``         in     1      Synchronous reset, active low
``in_valid``      in     1      Input beat offered
``in_ready``      out    1      Input beat can be taken (a register)
``in_data``       in     256    Two record slots, or a configuration packet
``in_keep``       in     2      Bit s set: slot s holds a record
``in_sid``        in     8      Stream ID of slot 0 in [3:0], of slot 1 in [7:4]
``in_cfg``        in     1      The beat is a configuration packet
``out_valid``     out    1      Output beat offered
``out_ready``     in     1      Output beat can be taken
``out_data``      out    256    Eight 32-bit words, word i in [32i+31:32i]
``test_mode``     in     1      Static, scan test
``scan_en``       in     1      Scan shift enable
``scan_in``       in     10     Chains 2L and 2L+1 in lane L, 8 and 9 in the top
``scan_out``      out    10     As ``scan_in``
``mbist_mode``    in     1      Static, the BIST engines own every SRAM port
``mbist_start``   in     1      Starts every BIST engine
``mbist_done``    out    1      Every engine has finished
``mbist_fail``    out    10     Fail flag for each macro
================  =====  =====  =====================================================

3. Lane ports
=============

The ports of ``vac_lane`` are listed in the following table. Every functional
lane port (``rst_n`` and the ``rec_`` and ``tok_`` ports) is driven by a
register and captured directly in a register on the other side. The test
ports are exempt.

================  =====  =====  =====================================================
Port              Dir    Width  Use
================  =====  =====  =====================================================
``clk``           in     1      Core clock
``rst_n``         in     1      From the top's reset register, registered again
``rec_valid``     in     1      One entry for the lane input queue
``rec_data``      in     128    Record, or configuration fields in [9:0]
``rec_sid``       in     4      Stream ID
``rec_cfg``       in     1      Configuration entry
``rec_credit``    out    1      One input-queue entry freed, or an initial credit
``tok_valid``     out    1      One token
``tok_data``      out    160    Up to five words, header in [31:0], unused words zero.
                                The header's lane field [28:27] is 0, and the packer
                                writes the lane number into it
``tok_words``     out    3      Token length in words, 1 to 5
``tok_credit``    in     1      One packer slot of this lane freed
``test_mode``     in     1      As at the top
``scan_en``       in     1      As at the top
``scan_in``       in     2      Two chains
``scan_out``      out    2      Two chains
``mbist_mode``    in     1      As at the top
``mbist_start``   in     1      From the test access unit
``mbist_done``    out    1      Lane engine has finished
``mbist_fail``    out    2      [0] history window, [1] head table
================  =====  =====  =====================================================

4. Handshakes
=============

4.1 Streams
-----------

The following rules hold on the input and on the output stream.

* Once valid is high, it must stay high and the data must stay stable until
  the transfer.
* Ready may rise and fall at any time, and may be high without valid.
* Valid must not wait for ready.

The testbench drives ``in_valid``, ``in_data``, ``in_keep``, ``in_sid`` and
``in_cfg`` by these rules and checks ``out_valid`` and ``out_data`` by them.
``in_ready`` follows the admission rule given in the Specification, section
6.2 (Admission rule). It can be low with the block idle, for example during
initialization or after a beat with two records for one lane.

4.2 Credits between top and lane
--------------------------------

The lane interface has no ready. A pulse of ``rec_valid`` carries one entry
and spends one credit, a pulse of ``rec_credit`` returns one. The top never
raises ``rec_valid`` without a credit, and keeps the lane rhythm given in the
Specification, section 6.1 (Distribution). A pulse of ``tok_valid`` carries
one token and spends one packer credit, a pulse of ``tok_credit`` returns one.
The lane never raises ``tok_valid`` without a packer credit. The pool sizes
and loop timing are given in the Specification, section 7 (Credits and
pools).

5. Input beats
==============

5.1 Record beats
----------------

A beat with ``in_cfg`` low carries up to two records. Slot 0 is
``in_data[127:0]`` and slot 1 is ``in_data[255:128]``. Attribute i of a slot
is in bits ``[32i+31:32i]`` of the slot. A slot whose ``in_keep`` bit is low
is ignored with its stream ID. A beat with ``in_keep`` zero is taken and
dropped. The record of a slot goes to lane ``sid[1:0]``, slot 0 ahead of
slot 1.

5.2 Configuration beats
-----------------------

A beat with ``in_cfg`` high is a configuration packet, whose fields are
given in the Specification, section 3.1 (Configuration packet). ``in_keep``
and ``in_sid`` are ignored. The packet applies to every lane, after every
record taken before it and before every record taken after it. Each lane
answers with one configuration token that holds the new fields.

A packet with bit 9 (hash off) set turns off the hash candidate in every
lane until a later packet clears it. The field was added in release 1.3, and
releases before it ignore the bit. A producer must drive bit 9 to 0 unless
it wants hash off. The bits above 9 and the unused bits 3:2 are ignored. The
configuration decoder of the top passes bits 9:0 of a packet to the lanes
and clears the rest.

6. Output beats
===============

An output beat holds one or two tokens, whose format is given in the
Specification, section 3.2 (Tokens).
The first token starts at word 0, the second directly behind it, and every
word after the last token is zero. A token never straddles two beats, and no
beat is empty. The header word of a token is never zero, so the beat can be
read by walking the headers from word 0 until a zero word or the end of the
beat.

A configuration token carries the hash-off field of its packet in header
bit 7, and bit 7 is zero in every other token. A reader that checks the
header's zero bits must allow bit 7 in configuration tokens.

The tokens of one lane appear in the order of that lane's entries, and the
tokens of different lanes may interleave in any order. The testbench
therefore splits the output by the lane field of each header and compares
each lane's sequence with the reference model. The lane's own ``tok_data``
holds a token in the same word order, word 0 in ``[31:0]``.

The delay from the staging write of a beat to its output transfer is given in
the Specification, section 8 (Packer, staging store and egress), and the
latency measured at the ports in section 11.4 (Port-level rule).

7. Test ports
=============

``test_mode`` and ``mbist_mode`` are static and change only while ``rst_n``
is asserted. In ``scan_shift`` mode the ten chains shift from ``scan_in`` to
``scan_out`` while ``scan_en`` is high. ``scan_out[7:0]``, the ends of the
lane chains, are 0 while ``scan_en`` is low, and ``scan_out[9:8]`` show the
last flop of the top's chains in every mode. In ``mbist`` mode a pulse of
``mbist_start`` of one cycle or more starts every engine once if it is sampled
at edge ``q`` or later. Edge ``q`` is the first edge that samples ``rst_n``
high, as given in the Specification, section 12.2 (After release), and a pulse
that ends before it has no effect. ``mbist_done`` rises when every engine has
finished and ``mbist_fail`` then holds one flag per macro, mapped as given in
the Specification, section 14 (Memory BIST and test access). Both stay until
the next reset.

The simulation models of the SRAMs plant a fault when the plusarg
``+sram_fault=TEXT`` is given. Every model instance whose path contains
``TEXT`` holds bit 0 of word 5 at 1. For example ``+sram_fault=u_lane2.u_head``
must give ``mbist_fail`` with only bit 5 set.

8. Requests on one resource
===========================

The outcome seen at the ports when requests meet on one resource is given in
the following table. Where the order is free, any order that the table allows
is correct.

===================================  ====================================================================
Case                                 Outcome at the ports
===================================  ====================================================================
Two records of one beat, one lane    Both are taken, slot 0's token ahead of slot 1's in that lane
Configuration between record beats   In every lane, tokens of earlier records, then the configuration
                                     token, then tokens of later records
Flush with records in flight         Records ahead are inserted before it, records behind it refer
                                     to no position written before it
Hash off set behind a record         Records ahead may still refer to their hash candidate, records
                                     behind refer only to their previous record
Tokens of different lanes            Order between lanes is free, also within one beat
Write and read on one staging bank   Not visible, except as a later output beat, never lost or doubled
Credits at zero                      ``in_ready`` low until credits return, no entry lost
``out_ready`` low                    ``out_valid`` and ``out_data`` hold, the block stops taking
                                     input once the staging store and queues are full
Reset during traffic                 No transfer at the edge after ``rst_n`` is first sampled low,
                                     every token not yet transferred is lost, beats transferred stand
First cycle after reset              ``in_valid`` waits for ``in_ready``, which rises after
                                     initialization. A pulse of ``mbist_start`` sampled at ``q`` or
                                     later is taken (section 7)
``mbist_mode`` set                   Only while ``rst_n`` is asserted, ``in_ready`` and ``out_valid``
                                     stay low while it is set
``mbist_mode`` cleared               Only while ``rst_n`` is asserted, the release starts a normal
                                     initialization
===================================  ====================================================================

After a reset during traffic the testbench compares each lane's tokens before
the reset with a prefix of the model's sequence for the beats taken before
the reset, and the tokens after it with the model run from reset on the beats
taken after it. The minimum reset length and the timeline are given in the
Specification, section 12 (Reset).

9. Vector files
===============

The reference model reads input beats and writes the expected token sequence
of every lane. Both files are text, one item per line, in hex with
underscores between fields. Lines starting with ``//`` and blank lines are
ignored, so the files can be read with ``$readmemh``. The line formats are
given in the following table.

==============  ======  ====================================================================
File            Bits    Fields, most significant first
==============  ======  ====================================================================
Input (.vec)    272     ``in_cfg`` (4 bits), ``in_keep`` (4), ``in_sid`` (8), ``in_data`` (256)
Tokens (.tok)   168     Lane (4 bits), word count (4), ``tok_data`` (160)
Output beats    256     ``out_data`` (256)
==============  ======  ====================================================================

``in_data``, ``out_data`` and ``tok_data`` are written as 32-bit words with
the highest word first. The token file lists lane 0's tokens, then lane 1's,
and so on. The cases in ``tests/cases`` are written by ``model/gen_cases.py``,
and ``model/vac_model.py IN.vec -o OUT.tok`` writes the tokens for any input.
A testbench that writes its output beats to a file can have them checked with
``model/vac_model.py IN.vec --observed BEATS``, which splits them by lane,
checks the packing rules of section 6 and compares every lane's tokens.
