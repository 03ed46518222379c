.. ============================================================================
.. 22_first_pass_1ghz.rst : first builds of both levels at 1.000 ns
.. ============================================================================

=========================================
Run 22: First Builds at 1.000 ns
=========================================

Run 22 takes both levels of release 2.0 from the merged RTL (hash off in the
source) to routed databases at 1.000 ns, in the work tree between commit
``a4272f2`` and the commit of this record, and reads the worst paths of each
level at placement, after the clock tree and at sign-off. Every
build ran on 8 threads in ``/var/cache/abancay/build``. The flow's setup
margin was raised from 10 ps to 60 ps at both levels, so that repair aims
above the 50 ps floor of release 2.0.

1. Lane
=======

Synthesis gave 9,231 cells (88.9% RVT, 9.5% LVT, 1.5% SLVT). The lane
needed no change beyond the period and the margin. Its slack at each stage
is given in the following table.

==========================  ===========  ==================================
Stage                       Setup (ps)   Note
==========================  ===========  ==================================
Placement, ideal clocks     +96.2        func, SS, estimated wires
Clock tree, after repair    +80.7        flow mode, SS, estimated wires
Global route, after repair  +72.3        flow mode, SS
Sign-off, timing only       +87.8        func and mbist, SS; hold +13.2 at FF
==========================  ===========  ==================================

The first whole sign-off of the lane failed two checks:

.. code-block:: text

   fail drop/VDD: 0.57786 % (at most 0.5), 4.04 mV at u_history_u_macro_clock_buffer (23.76, 95.31)
   fail drop/VSS: 0.60257 % (at most 0.5), 4.22 mV at u_history_u_macro_clock_buffer (23.76, 95.04)
   fail period_ns: 1, recorded as 1.176 (within 0.0235)

The tree stage had put the clock buffers of both SRAMs beside the same leaf
buffer (``clkbuf_leaf_18_clk``), in its row and under the same M5 strap, so
three strong clock buffers drew their current from one pair of M1 rails.
Each SRAM clock buffer now takes a row at least two rows from the leaf
buffer and from the other SRAM buffers, so that no two share a rail
(``flow/cts.tcl``). The ``record`` failures are the figures of release 1.2
in ``runs/signoff.csv`` against the new period, which the clean run records
again.

2. Top
======

The top was first placed with the RTL of release 1.3 against the routed
lane at 1.000 ns. After the clock tree (LVT buffers, leaf clusters of 12)
the ends under 60 ps at SS in ``func``, with estimated wires, were those of
the following table.

=====================================  ============  =========================================
End                                    Slack (ps)    Cause
=====================================  ============  =========================================
``scan_out[6]``, ``scan_out[7]``       -23.8, -17.2  lane 3's chain end, about 300 um from
                                                     its west pin through eight inverters
``scan_out[2]`` to ``[5]``             +13.8 to      lane chain ends, 150 to 300 um away
                                       +48.9
``scan_out[8]``, ``scan_out[9]``       +29.4, +24.1  the top chains end at the south edge
``mbist_fail[6]``, ``mbist_fail[7]``   +38.9, +46.0  result registers placed 140 um from the
                                                     pins
``u_ingress.in_ready`` (D)             +46.1         register 90 um east of its pins, and
                                                     nine cells from ``in_sid``
``u_ingress.u_beat_gate`` (ENA)        +52.8         ``in_valid`` and ``in_ready``
=====================================  ============  =========================================

At placement with ideal clocks the packer's worst path ran from a lane's
``slot_full`` through the round-robin choice, the word-count adder and the
fit compare to ``beat_data`` (seventeen cells, mostly SLVT already, +20.2
ps), ``in_cfg`` to ``in_ready`` read +37.9 ps and ``out_ready`` to
``third_valid`` +26.8 ps. The top's registers were clocked at a mean of
400 ps at SS over ten levels, against 333 ps, a third of the period.

The fixes that followed, in the order of the plan, are:

* Placement. The registers of ``in_ready``, ``mbist_done`` and
  ``mbist_fail`` are held at their pins during global placement
  (``PORT_ANCHORS``), and each top chain ends at the flop of its last
  branch nearest its output port.
* Clock. The top's tree is built of SLVT buffers from BUFx8 up, with leaf
  clusters of up to 20 registers. Trial trees on one placement gave a mean
  arrival at SS of 340 ps (SLVT, clusters of 16) and 325 ps (these
  settings).
* RTL, each without an added cycle: ``out_ready`` selects the egress state
  in the last gate and the data selects leave it out, the admission outcome
  is computed from registers and selected by the late port bits last, and
  the packer decodes the fit of every lane pair and every token length
  ahead of the choice.
* Test ports. The lane chain ends pass to ``scan_out[7:0]`` through a gate
  on ``scan_en``, so that they reach the port in scan shift alone. A flop
  placed beside the pin cannot help here, because the chain ends lie inside
  the lanes. The flow mode, which leaves ``scan_en`` free at 1 ns, drops the
  paths to those eight ports.

3. After the fixes
==================

The top was built again from synthesis with the fixes. Its sign-off timing
(``signoff run signoff/vac_top.toml --only timing``) and the project's flat
timing (``make check-flat``) gave the figures of the following table.

===============================  ==========  ================================
Figure                           Value       Note
===============================  ==========  ================================
Setup, func and mbist, SS        +75.4 ps    top, lane by its views
Hold, FF                         +12.8 ps    top
Mean clock arrival, SS           321.6 ps    top's registers
Clock skew                       36.8 ps     top's registers
Flat setup, func and mbist, SS   +52.9 ps    ``in_sid[5]`` to ``in_ready``
Flat hold, FF                    +13.6 ps
===============================  ==========  ================================

Flat timing reads the top's input paths about 20 ps worse than the top's
own run, because its mean clock arrival takes in the lanes' registers,
which the tree clocks about 45 ps after the top's. The ``in_sid`` input
also carries a hold buffer of 42 ps ahead of the admission cone.

4. The lanes' clock and flat timing
===================================

The first flat session after the lane's SRAM buffers moved read +45.3 ps
from ``in_sid[0]`` to ``in_ready``, under the floor. The path carried a
60 ps delay cell that hold repair had put on the port net, and its input
delay counted from a lane register clocked at 358.7 ps, because the mean
arrival of one flat session takes in the lanes' registers, which outnumber
the top's and which the tree clocks about 45 ps after them. The ``in_ready``
register itself is clocked at 291.9 ps.

Two lane trees were tried to bring the lanes' registers forward. Both
clocked them sooner and both failed the lane's drop share, as given in the
following table (lane alone, one placement, ``--only ir``).

===============================================  ================  ===================
Lane tree                                        Latency at SS     Drop, VSS
===============================================  ================  ===================
LVT, BUFx4 to BUFx12f (release 1.3's)            196 to 217 ps     0.449%
SLVT, BUFx8 to BUFx16f                           155 to 173 ps     0.541%
SLVT trunk, LVT leaves                           174 to 191 ps     0.781%
===============================================  ================  ===================

The worst drop sat at a leaf buffer each time, once at a row end beside the
history SRAM. The lane's tree stays as in release 1.3. The port budgets of
the top count from the mean arrival at its port registers, and no port
reaches a lane register, so the flat check now sets the port delays again
from the top register nearest the mean arrival of the top's own registers,
as the top's sign-off does. With that reference the same databases read
+77.9 ps of setup at SS and +4.7 ps of hold at FF (``scan_in[9]`` to the
first flop of chain 9), against +75.4 ps and +12.8 ps in the top's sign-off.
