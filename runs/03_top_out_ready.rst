.. ============================================================================
.. 03_top_out_ready.rst : top placement and the out_ready path
.. ============================================================================

==========================================
Run 03: Top Placed, out_ready Path Removed
==========================================

The first placement of the L-shaped top, against the routed lane's views, met
setup at SS with +76.9 ps. Its worst path started at the ``out_ready`` port
and ended at the address pins of staging bank 0, through the egress read
decision. The top passes no input combinationally to a macro or an output by
rule, and this path broke it: with a two-beat output buffer, full rate needed
``out_ready`` to decide in the same cycle whether the staging store could be
read.

The egress was changed to a three-beat buffer that reserves room for each
read without counting on a transfer. ``out_ready`` now acts on the buffer
alone, D stays 3 and all twelve bench runs pass. The figures before and after
are given in the following table (SS, ideal clocks, ``vac_top.func.sdc``).

========================  =================  =================
Figure                    Two-beat buffer    Three-beat buffer
========================  =================  =================
Setup WNS                 +76.9 ps           +94.1 ps
Setup TNS                 0                  0
Hold WNS                  +22.9 ps           +23.0 ps
Worst path                out_ready to bank  packer slot to beat register
Utilization over the L    51.7%              51.7%
========================  =================  =================

The case is finding R14 of the Design Review, section 1. Not checked at this
stage: clock tree, routing and the staging banks' hold.
