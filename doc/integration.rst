.. ============================================================================
.. integration.rst : notes for chip integration of Abancay-VAC
.. ============================================================================

==================================
Abancay-VAC Integration Notes
==================================

Abancay-VAC is delivered as one hard block, ``vac_top``, which contains four
placed copies of the hardened lane ``vac_lane``. It takes captured vertex
records from geometry capture on its west edge and sends token beats to the
parameter-buffer writer from its south edge. The chip places one block per
geometry front end. The behaviour at the ports is given in the Port and
Register Interface, and the function in the Specification.

Release 2.1 runs at 1 GHz. It has the outline, pins and ports of release
1.3 and drops into its place. Its function is that of release 2.0, except
that a lane spends a returned packer credit at the edge after its capture,
as the Specification, section 7 gives, so a lane that drains a backlog alone
fills every output beat. Parts of the 850 MHz grade take the same block,
because timing that closes at 1.000 ns also holds at 1.176 ns.

The ports are listed in the following table. Every port of the block is a
pin of the top's abstract, on the edge given.

================================  =====  =====  ======  ==========================================
Port                              Dir    Width  Edge    Use
================================  =====  =====  ======  ==========================================
``clk``                           in     1      west    Core clock
``rst_n``                         in     1      west    Synchronous reset, active low
``in_valid``                      in     1      west    Record beat offered
``in_ready``                      out    1      west    Record beat taken
``in_data``                       in     256    west    Two 128-bit record slots
``in_keep``                       in     2      west    Slot holds a record
``in_sid``                        in     8      west    Stream ID of each slot
``in_cfg``                        in     1      west    Configuration packet marker
``out_valid``                     out    1      south   Token beat offered
``out_ready``                     in     1      south   Token beat taken
``out_data``                      out    256    south   Eight 32-bit token words
``test_mode``, ``scan_en``        in     1, 1   west    Static scan test, shift enable
``scan_in``                       in     10     west    Ten scan chains
``scan_out``                      out    10     west    Ten scan chains
``mbist_mode``, ``mbist_start``   in     1, 1   west    Static BIST mode, start of every engine
``mbist_done``                    out    1      west    Every engine has finished
``mbist_fail``                    out    10     west    One sticky flag for each SRAM
================================  =====  =====  ======  ==========================================

1. Boundary timing
==================

1.1 Port budgets
----------------

Every input is captured in a register and every output is driven by one, so
no path crosses the block combinationally. The budgets that the block meets
at its ports are given in the following table, counted from the mean clock
arrival at the port registers.

==================  ==============================  ==========================
Figure              Functional and BIST modes       Scan shift
==================  ==============================  ==========================
Input delay         530 ps                          45% of the period
Output delay        590 ps                          50% of the period
Driving cell        ``BUFx4_ASAP7_75t_R``           the same
Load                10 fF                           the same
==================  ==============================  ==========================

The budgets stand for the logic outside the block (the capture block's
output path and the wire across the tiler), so at 1.000 ns an input keeps
470 ps inside the block and an output 410 ps. The test ports ``scan_in``,
``scan_out``, ``mbist_done`` and ``mbist_fail`` carry the same budgets in the
functional and BIST modes as the data ports.

``out_ready`` acts only on the block's output buffer, and ``in_ready`` is a
register that does not depend on the beat being offered in its cycle.

1.2 Timing model
----------------

The block's Liberty view (section 5) models the whole block, lanes included,
for the chip's timing. It is written from the functional mode, and its
clock edge stands at the ``clk`` pin. The figures below hold no clock
uncertainty, which the chip's constraints add. They are taken at 20 ps of
transition on ``clk`` and on the inputs and at 10 fF on every output, from
the hand-off of release 2.1 on the routed databases of run 27
(``make credit-handoff``). Release 2.0's hand-off in run 24 gave the same
figures.

The clock arrival inside the block at each corner is given in the following
table, in ps. The mean arrival is the one that the port budgets count from.
The clock tree path is the model's own latency from ``clk`` to the earliest
and the latest register.

======  =============  ===================  ===================
Corner  Mean arrival   Clock tree path min  Clock tree path max
======  =============  ===================  ===================
SS      312.9          287.6                370.7
TT      239.9          227.9                290.5
FF      201.0          193.3                246.4
======  =============  ===================  ===================

The setup and hold requirements of the inputs at the ``clk`` pin are given
in the following table, in ps, as the largest over the bits of each group.
``test_mode``, ``scan_en`` and ``mbist_mode`` are held by case analysis in
the functional mode, so the model has no check on them.

=================================================  ========  ========  ========  =======  =======  =======
Port group                                         Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
=================================================  ========  ========  ========  =======  =======  =======
``in_data``                                        -68.9     -80.4     -84.6     212.6    172.4    156.0
``in_valid``, ``in_keep``, ``in_sid``, ``in_cfg``  31.1      -1.5      -12.2     225.2    180.1    159.2
``out_ready``                                      -56.8     -58.9     -61.5     224.4    181.6    159.0
``rst_n``                                          -70.2     -71.0     -71.1     236.1    187.5    162.6
``scan_in``                                        -65.3     -64.7     -66.8     242.5    189.3    166.9
``mbist_start``                                    -108.8    -105.2    -102.7    207.2    171.5    153.8
=================================================  ========  ========  ========  =======  =======  =======

The delays of the outputs from the ``clk`` pin are given in the following
table, in ps, as the largest and the smallest over the bits of each group.
``scan_out[7:0]`` are held at 0 while ``scan_en`` is low, so the
``scan_out`` figures hold for chains 8 and 9 in the functional mode.

==============================  ======  ======  ======  ======  ======  ======
Port group                      Max SS  Max TT  Max FF  Min SS  Min TT  Min FF
==============================  ======  ======  ======  ======  ======  ======
``out_data``                    475.2   351.5   283.4   428.8   319.4   259.1
``out_valid``                   502.9   374.2   304.2   481.3   360.5   293.1
``in_ready``                    484.4   358.5   289.3   458.1   343.8   280.1
``scan_out``                    534.2   394.5   318.1   481.7   360.3   293.5
``mbist_done``, ``mbist_fail``  467.4   346.1   281.6   429.2   323.3   264.5
==============================  ======  ======  ======  ======  ======  ======

Measured from the mean arrival, an input meets its late budget when the
period (1.000 ns) less its setup and the mean arrival is at least 530 ps,
and its early budget when its hold is at most the mean arrival. An output
meets its late budget when its largest delay less the mean arrival is at
most the period less 590 ps, and its early budget when its smallest delay is
at least the mean arrival. The margins of the groups that carry the
functional budgets (the record and token streams, ``out_ready`` and
``rst_n``) are given in the following table, in ps, for the worst group of
each kind.

======  ==========  ===========  ===========  ============
Corner  Input late  Input early  Output late  Output early
======  ==========  ===========  ===========  ============
SS      125.9       76.8         220.0        115.9
TT      231.6       52.4         275.7        79.5
FF      281.2       38.5         306.8        58.1
======  ==========  ===========  ===========  ============

Release 2.1's model meets every budget at every corner at 1.000 ns, and so
at 1.176 ns too. The block's own timing reads less than these margins,
because it adds the clock uncertainty and the 5% derate on the reference
register's clock arrival, and drives the inputs through
``BUFx4_ASAP7_75t_R``.

2. Clock, reset and modes
=========================

The block has one clock, ``clk``, at 1.000 ns in the functional and BIST
modes and 10 ns in scan shift, and no asynchronous crossing. Parts of the
850 MHz grade run the functional and BIST modes at 1.176 ns. ``rst_n`` is
synchronous and active low, and must be held low for at least 4 cycles.
``in_ready`` rises about 262 cycles after the release, once every lane has
cleared its hash-head table, and a source must wait for it rather than count
cycles. ``test_mode`` and ``mbist_mode`` are static and change only while
``rst_n`` is low. The modes are given in the following table.

==============  ============  ===========  ==========  =============
Mode            Clock period  test_mode    scan_en     mbist_mode
==============  ============  ===========  ==========  =============
``func``        1.000 ns      0            0           0
``scan_shift``  10 ns         1            1           0
``mbist``       1.000 ns      0            0           1
==============  ============  ===========  ==========  =============

3. Test
=======

The block has ten scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains
``2L`` and ``2L+1`` run through lane L and chains 8 and 9 through the top.
The chains use the kit's scan flops, which have an inverting output, so a
chain inverts once for each flop. Lockup latches where a chain changes
clock-gate branch add no shift stage (23 in each lane, 25 at the top).
``scan_out[7:0]`` are 0 while ``scan_en`` is low, so the tester reads the
lane chains only in shift.
Memory BIST starts when ``mbist_start`` is high for one cycle in ``mbist``
mode, and ``mbist_done`` rises about 2,570 cycles later. ``mbist_fail`` holds one flag for each SRAM: bit ``2L`` for the
history window of lane L, bit ``2L+1`` for its hash-head table, and bits 8
and 9 for the staging banks.

4. Physical
===========

The block is an L. The north-east quarter of its bounding box is left to
the neighbouring block, and no pin faces it. Records and test signals enter
on the west edge, and token beats leave on the south edge of the south-west
quarter. Signals are routed on M1 to M7. M8 and M9 carry power only, and the
supply enters at M9 from bumps on a 50 um pitch, alternating VDD and VSS.
The bump map is ``doc/bump_map.csv``, written by ``scripts/bump_map.py``. At
the peak-workload power the static drop may reach 0.5% of the supply inside
a lane and 1.9% in the top grid, and the two levels added must stay within
3% per rail at 1.25 times that power.

Release 2.0 keeps the outline, pins and macro places of release 1.3, so the
block's footprint and pins do not change between the two releases. Its
layout is a new base, not a metal-only change of release 1.3.

Both levels hold spare cell groups (Specification, section 17), 14 in a lane
and 21 in the top of release 2.0, so that a functional fix can be made by changing wires
and vias alone. Release 1.3 was such a change on the base layers of release
1.2, on shapes of M1 to M4 and vias V1 to V3 only. Releases 1.0 to 1.3 stand
as recorded and take no further change. Release 2.1 is such a change on the
base layers of release 2.0. It uses one NOR2 of the lane's group 0 and
reroutes five lane nets on M1 to M4 and V1 to V3, and the top's own layout
is that of release 2.0. The lane keeps 125 of its 126 spare gates and all 14
spare flops, and the top every spare cell.

5. Hand-off views
=================

5.1 Views
---------

``make handoff`` builds the views of both levels from their final routed
databases, one folder a level (``build/handoff/vac_lane`` and
``build/handoff/vac_top``), reads each back with the tool that consumes it,
and writes the figures of section 1.2. That is release 2.0. ``make
credit-handoff`` does the same for release 2.1 into ``build/handoff_credit``,
from the changed lane and the top that holds it. The views of the top are given in the
following table. The lane's views are named alike, with ``vac_lane`` in place
of ``vac_top``.

=================  ===============================  ===================  ===================================================
View               File                             Corners and modes    Made by
=================  ===============================  ===================  ===================================================
Layout             ``vac_top.gds``                  none                 copy of the final GDS, which for the top is merged
                                                                         with the lanes' GDS
Abstract           ``vac_top.lef``                  none                 ``write_abstract_lef`` from the final database
Timing model       ``vac_top_SS.lib`` and TT, FF    SS, TT, FF, func     ``write_timing_model``, one session a corner
Netlist            ``vac_top.v``                    none                 the final netlist, fill and tap cells included
Parasitics         ``vac_top_SS.spef`` and TT, FF   SS, TT, FF           the final extraction under each corner's name
Constraints        ``vac_top.func.SS.sdc`` and the  func, scan_shift     ``write_sdc`` after the project's SDC, one session
                   others of each mode and corner   and mbist at SS,     a mode and corner
                                                    TT and FF
=================  ===============================  ===================  ===================================================

The lane's abstract and timing models are the views that the top was built
against (``build/vac_lane/views``). Both abstracts close
every layer in use over the block, so the chip reaches a block only at its
pins. The top's abstract gives its M9 straps as the ``VDD`` and ``VSS`` pins,
since the supply enters there from the bumps, and its obstructions cover the
L alone. Its ``SIZE`` is the bounding box (316.44 um square), because LEF
has no other outline, so the chip's floorplan must let the neighbouring
block into the notch.

Each timing model is written in a session with one corner loaded, because
with several corners loaded every model gets the slow clock-to-output, which
hides hold misses at the next level. The session reads the functional mode
file without the port drivers, because a driver on ``clk`` would count its
delay into every arc. The top's session loads the lanes' models of the same
corner. The models cover the functional mode alone. The test modes are timed
from the netlist, parasitics and SDC.

The kit has one set of extraction rules, at nominal resistance and
capacitance. The three SPEF files of a level are therefore one extraction,
copied byte for byte under the name of each corner. Only the cells change
between corners, and wire delays at SS and FF are those of nominal wires.
Timing with these files therefore leaves out the spread of the wires, which
a second set of rules would add. The top's SPEF holds the top's own nets. A
flat analysis reads the lane's SPEF for each lane instance as well.

The SDC files hold clocks, case analysis, derates, port delays, drivers and
loads as the timer held them after reading the project's mode file and
drivers file. They need no project Tcl and no installed helper. Times are in
ps and capacitances in fF, the units of the kit's Liberty. The constraints
depend on the corner in two ways, so each mode has one file a corner. The
SRAM derates follow the role of the corner (SS slow, TT typical, FF fast) as
the Timing Constraints document gives them in section 2 (Derates), and the
port delays name as reference pin the register nearest the mean clock
arrival at that corner. Unlike the timing models, the SDC files carry the
port drivers, as sign-off does.

5.2 Read-back
-------------

Each view is read back from the hand-off folder alone, in a fresh session of
the tool that consumes it. The checks are given in the following table.

=======================  ==========================  ==================================================
View                     Read by                     Check
=======================  ==========================  ==================================================
GDS                      KLayout                     one top cell named as the level, and ``vac_lane``
                                                     inside the top's
Abstract, timing models  the router                  the macro with ``VDD``, ``VSS`` and every port of
                                                     the netlist as a pin, and in each corner's library
                                                     the cell with the same pins and ``clk`` as clock
Netlist, SPEF, SDC       static timing, one session  the netlist links (the top's with the lane's models
                         a mode and corner           of that corner), the corner's SPEF annotates every
                                                     driver that has a load, ``report_checks`` runs,
                                                     and the worst setup and hold slack equal those of
                                                     the project's SDC in the writing session
=======================  ==========================  ==================================================

A view that is missing or empty fails ``make handoff``, as does a session
that reports an error, crashes, runs past 30 minutes or ends without its
closing line, and a log older than the views it read. The summary stands in
``build/handoff/readback.txt``. Drivers whose nets have no load, such as
unused adder outputs, have nothing to annotate and are not counted.

On the routed databases of run 15 every check passed, in 18 timing sessions
with no unannotated driver (4 min of wall time at ``-j3``). A truncated timing model stopped the
router's session with a syntax error, and a missing SPEF stopped the three
timing sessions of its corner, so both failed the target.

5.3 Other views
---------------

The bump map is ``doc/bump_map.csv``, written by ``make top-bumps``. The SRAM
macros of the kit have no GDS and only a typical timing view. Their layout
is a black box in every GDS, and their timing carries a derate that the
Timing Constraints document derives in section 2 (Derates).

6. Configuration packets
========================

The producer on the west edge sets the lanes with configuration packets,
whose fields are given in the Specification, section 3.1 (Configuration
packet). Bit 9 of a packet, hash off, makes every lane refer its exact and
near tokens only to the previous record until a later packet clears it. The
field was added in release 1.3, and releases before it ignore bit 9.

A producer must drive bit 9 of every configuration packet to 0 unless it
wants hash off. A producer that leaves the ignored bits of a packet
undefined, or fills them with other data, must be changed before it meets
release 1.3 or 2.0, because about half of its packets would otherwise set
hash off and mark their configuration tokens in header bit 7. The other
ignored bits may carry any value.

The parameter-buffer reader must accept header bit 7 in configuration
tokens. Hash off only ever makes tokens refer to the previous record, so a
reader that decodes tokens by their position field needs no other change.
