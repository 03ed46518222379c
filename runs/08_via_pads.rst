.. ============================================================================
.. 08_via_pads.rst : cause and fix of the M4.W.3 markers
.. ============================================================================

=========================
Run 08: SRAM Via Pads
=========================

Run 06b left 604 markers of rule M4.W.3 at the top (M4 vertical width may
not be an even multiple of the 24 nm minimum width). Run 06 took them for the
SRAMs' own pin shapes, which the kit ships without layout, and listed the
item with a ``tool:`` reason. That cause was wrong.

The marker list of run 06b was read against the lane's DEF of the same run.
Each marker was moved into its lane's frame by the lane's origin in the top's
DEF, and compared with the special wiring of the lane. Every one of the 604
markers is the east or west edge of an M4 via pad of ``VIA45_1_2_58_58``, the
via that the lane's grid drops from its M5 straps onto the SRAMs' M4 supply
stripes. The pad is 120 nm wide and 96 nm tall, because the grid sizes it to
the stripe under it, and 96 nm is four times the minimum width. Inside the
lane's own run the pad merges with the stripe of the LEF pin, which the
command takes as a black box, so the lane passes. In the top's GDS the
SRAM cell is empty and the pad stands alone. The markers by lane were 208
(``u_lane0``), 114, 230 and 52, all 96 nm long and all 60 nm from a pad's
centre. A few of them, with the shape beneath, are given in the following
table (top coordinates from the marker list, lane coordinates from the
lane's origin).

===============================  ===========  =======================  =========================================
Marker line                      Lane         Lane frame (um)          Shape beneath
===============================  ===========  =======================  =========================================
149.184 305.952 149.184 306.048  ``u_lane1``  66.240, 107.232-107.328  east edge of VSS pad at (66.180, 107.280)
149.256 306.336 149.256 306.432  ``u_lane1``  66.312, 107.616-107.712  west edge of VDD pad at (66.372, 107.664)
149.376 306.336 149.376 306.432  ``u_lane1``  66.432, 107.616-107.712  east edge of VDD pad at (66.372, 107.664)
149.064 306.720 149.064 306.816  ``u_lane1``  66.120, 108.000-108.096  west edge of VSS pad at (66.180, 108.048)
===============================  ===========  =======================  =========================================

The pads are the lane's own metal, so the item was not a fault of the
command. The lane's grid script (``flow/lane_grid.tcl``) now replaces each
such via after ``pdngen`` with a copy whose M4 pad is 72 nm tall, an odd
multiple of the width. The copy keeps both cuts of the original and encloses
them by 24 nm above and below and by 19 nm at the ends, against the 11 nm
that V4.M4.EN.1 asks for, and the pad lies inside the stripe. In the lane's
GDS the vertical M4 edges of 96 nm (1,754 of them, two for each of the 877
pads) became edges of 72 nm, and the lane's timing was unchanged (setup
+192.4 ps and hold +8.3 ps in the flow's final report, both runs). The
``tool:`` row was removed from the pending list, and the whole sign-off of
the top judges the rule again (run 10).

A trial of ``make signoff`` at commit ``1025e31``, with the trimmed pads and
the top on the 316.44 um outline, gave SIGNOFF PASS at the lane and passed
drc at the top with no marker of any rule beyond those of stock blocks. The
top failed only its record check, because its figures had moved by more than
2% from those of run 06b (cell area 3,692.7 to 3,055.1 um2, setup slack
118.6 to 92.1 ps, wire 324,690 to 318,189 um) and the trial did not record
them. The own checks, run on the trial's databases, all passed
(``check-targets`` and ``check-ir`` from the trial's own checkout, because
they match the sign-off reports to their DEF by path). The figures
of the trial are those of run 10, which repeats it from a clean checkout.
