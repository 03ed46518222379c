.. ============================================================================
.. 17_spares_and_trial.rst : spare cells and the hash-off trial
.. ============================================================================

=======================================================
Run 17: Spare Cells and the Hash-off Trial on Them
=======================================================

Run 17 built the candidate databases of release 1.2 with spare cells, signed
off the lane on them, and made the hash-off change of release 1.3 once on
both levels, before the base was fixed. The build folder was
``/var/cache/abancay/r17`` at THREADS=8, from the commits between
``7b1ddd2`` and ``c68c295``. Its base databases have the same DEF digests
as run 18, so every figure below holds for the released base too.

1. Spare cells
==============

``flow/spare_cells.tcl`` runs after global placement. It sets group centres
on a hexagonal lattice over the registers (columns sqrt(3) times the reach
apart, rows 1.5 times) and keeps each centre that is the nearest one for
some register. A square grid at the same reach gave 20 lane groups (1.79% of
the placed cells), and the lattice 17 at a reach of 13.5 um and 15 at
14.5 um. The groups of the final setting are given in the following table
(``make check-spares`` on the routed databases).

==========================  ============  ============
Figure                      Lane          Top
==========================  ============  ============
Lattice reach               14.5 um       22 um
Groups                      15            20
Spare gates                 135           180
Spare gates / placed cells  1.22%         1.08%
Worst register distance     14.42 um      23.21 um
Limit of the check          15 um         25 um
==========================  ============  ============

The lane's first sign-off on spares failed on the drop of VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.53743 % (at most 0.5), 3.76 mV at clkbuf_3_2__f_clk (25.542, 39.96)

The spare groups had moved the placement so that the root clock buffer
(BUFx12f) and a third-level buffer (BUFx8) sat side by side on one VSS rail,
between two M5 straps. ``CTS_TRUNK_UNDER_STRAPS`` now centres every trunk
buffer of the lane under the nearest M5 strap, one to a strap in each row.
The drop fell to 0.363% (2.54 mV), and the lane's next whole sign-off gave
SIGNOFF PASS. The grid was not changed.

The flavour swap after routing (runs 14 and 15) was left out. In release
1.1 it moved the lane's setup slack at SS from +202.6 to +88.3 ps for 4.5 uW,
0.2% of the lane's logic power, and a metal-only change needs setup slack.
Without it the lane's setup in the flow is +131.6 ps and the top's
+104.6 ps.

2. The ECO route stage
======================

The stage (``flow/eco_edit.tcl``, ``flow/eco_route.tcl``,
``flow/eco_finish.tcl``) was first tried on release 1.1's databases (run 15)
with edits that have no function, kept in ``tests/cases/eco_*_edit.tcl``. A
plain incremental route moves neighbours and clock trunks, so the stage opens
the patched DEF in a scratch session, makes every net that the edit did not
touch special, with its shapes copied as special wires, routes the changed
nets, and splices their wiring back into the patched DEF.
``scripts/eco_compare.py`` then fails on any component, pin, supply net or
via definition that differs from the base, and on any other net whose pins
or wires differ. The trials are given in the following table, with the
layers on M2 to M4 unless another range is named.

===========================  ===============  ==========  =====  ========================
Edit                         Nets changed /   Violations  Wall   Setup SS / hold FF,
                             routed                              base to changed (ps)
===========================  ===============  ==========  =====  ========================
Lane, 12 flops to one net    16 / 2           0           13 s   75.1 to 74.9 / 13.2
Top, 8 flops to one net      12 / 2           0           41 s   75.3 / 12.1, unchanged
Top, a load across lane 2    13 / 2           0           39 s   75.3 to 75.5 / 12.1
Same on M2 to M7             13 / 2           0           43 s   75.3 to 77.2 / 12.1 to 11.9
Lane, one net rerouted       1 / 1            0           10 s   unchanged
Lane, routed into a block    -                371         -      refused
===========================  ===============  ==========  =====  ========================

The sign-off's ``[frozen]`` table names the layers that must stay as they
were: with ``layers`` set to the changed M1 to M4 the check failed on every
one of them, and with the unchanged V4 to M9 it passed, so the configurations
of release 1.3 list V4 to M9. Destroying a changed net's old wires changes
the layers it used, so the nets that a change taps must already lie on the
layers that the change may touch.

3. The change on the candidate base
===================================

The hash-off change was made with the ECO route stage (``flow/eco.mk``),
which rewires spare cells by a table, routes only the changed nets on M2 to
M4 and holds every other net as fixed metal. Three findings changed the
change itself.

* The patch first loaded hash off from ``head_data[9]`` on ``start_config``.
  Synthesis had folded both into the configuration registers' next-state
  gates, so no net of the lane carries either signal. The patch now loads
  the register from the configuration entry in the lookup stage
  (``lookup_valid``, ``lookup_cfg``, ``lookup_record[9]``), one edge after
  its start. Entries start at least two edges apart, so the tokens at the
  ports are the same, and the patched bench passes its twelve runs.
* The first lane table tapped ``lookup_valid``, the lane reset and group
  10's flop, whose nets run on M5 and M6. Their wires were rerouted on M2 to
  M4, so the change touched every layer of the lane. The table now takes
  nets that lie on M1 to M4 only: ``fetch_valid``'s D (lookup_valid and the
  reset), ``_14565_`` (lookup_cfg), ``_10567_`` (the reset) and group 12's
  flop, whose scan link runs on M1 to M3. The top's four rewired inputs also
  go to nets on M1 to M4.
* The change's own make rebuilt the top's base against the changed lane's
  views, because the base rules take the lane's Liberty by wildcard, and a
  top sign-off that was reading the base was stopped. The change now checks
  both base digests before and after, and its make is told that the base
  files are up to date (``-o``), so no base rule can run.

The result on each level is given in the following table. The slack is the
flow's, from one extraction and the SS and FF libraries.

===========================  ==================  ==================
Figure                       Lane                Top
===========================  ==================  ==================
Nets changed / routed        35 / 23             5 / 5
Layers with changed shapes   M1 to M4, V1 to V3  M1 to M4, V1 to V3
Route violations             0                   0
Setup at SS, base / changed  +131.6 / +130.9 ps  +104.6 / +104.6 ps
Hold at FF, base / changed   +13.7 / +13.7 ps    +10.1 / +10.1 ps
Changed nets, setup / hold   +155.1 / +30.6 ps   +482.6 / +123.0 ps
Stage time                   12 s                about 40 s
===========================  ==================  ==================

The nets with fewer than two pins left after the change are the twelve tie
nets of the token FIFO's bit 7, which keep their tie cells. Sign-off's
``frozen``, ``equiv``, ``rtl`` and ``structure`` checks passed on both
changed levels (``--only``, 1 and 3 minutes). ``frozen`` counted 0 cells
added, removed, resized or moved, and 35 nets rerouted in the lane. The
equivalence checker of the flow did not decide the changed lane against the
patched RTL (exit 2 after about four minutes), while it proves the base lane
against its RTL. This is listed in ``tools/README.rst``.

4. Spares used and left
=======================

The spares that the change uses are given in the following table. The top's
change moves four gate inputs and uses no spare.

=====  ===========================================  =====================
Group  Cells used                                   Function
=====  ===========================================  =====================
10     nand_0, inv_0, inv_1, ao, nor_0              load and reset of hash off
12     flop, nand_0, inv_0                          hash-off register, rule gating
0      nor_0, buf, ao                               header bit 7 and its FIFO column
=====  ===========================================  =====================

In the lane 10 of 135 spare gates and 1 of 15 spare flops are used, and 125
gates and 14 flops are left. Groups 10, 12 and 0 keep 4, 7 and 6 gates.
All 180 gates and 20 flops of the top are left.

5. Decision
===========

The spare places and margins were kept as built: every connection was found
within about 25 um, the slack on the changed nets is wide at both corners,
and the overall slack did not move by more than 0.7 ps. Release 1.2 was cut
from this base (run 18).
