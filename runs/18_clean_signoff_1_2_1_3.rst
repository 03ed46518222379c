.. ============================================================================
.. 18_clean_signoff_1_2_1_3.rst : first clean sign-off of releases 1.2, 1.3
.. ============================================================================

=====================================================
Run 18: First Clean Sign-off of Releases 1.2 and 1.3
=====================================================

Run 18 is one clean ``make signoff THREADS=8`` from a fresh checkout of
commit ``c68c295`` into an empty build folder. It builds both levels of
release 1.2 from RTL to GDS, signs each off with ``--record``, makes the
hash-off change of release 1.3 on the two base databases, signs off the
changed configurations, and runs the own checks on both releases. It took
1 h 15 min on 8 threads (peak 13.0 GB) and ended with exit 2, because
``check-flat`` failed on the release 1.2 databases (section 3). Every
sign-off run passed. A second build from another fresh checkout of the same
commit (``/var/cache/abancay/run18b``, the layout only) gave the same
routed DEF at both levels.

1. Sign-off
===========

The last lines of the four sign-off runs are:

.. code-block:: text

   SIGNOFF PASS vac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vac_lane_hash_off: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top_hash_off: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` check of the changed configurations gave:

.. code-block:: text

   vac_lane_hash_off  base_layers 0 changes, pins 0 changes, outline 0 changes, layer/V4 to layer/M9 0 changes
                      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 35
   vac_top_hash_off   base_layers 0 changes, pins 0 changes, outline 0 changes, layer/V4 to layer/M9 0 changes
                      cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5

Both changes touch only M1 to M4 and V1 to V3. The worst setup and hold
slack of each configuration in the functional mode is given in the
following table, in ps. The ``scan_shift`` and ``mbist`` modes have the
same hold slack and more setup slack.

==================  ========  ========  ========  =======  =======  =======
Configuration       Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
==================  ========  ========  ========  =======  =======  =======
vac_lane            +144.5    +408.6    +442.3    +19.2    +16.9    +13.7
vac_top             +120.8    +278.8    +364.1    +37.1    +23.1    +8.6
vac_lane_hash_off   +143.7    +408.5    +442.3    +18.9    +15.7    +13.7
vac_top_hash_off    +120.0    +278.3    +363.8    +37.1    +23.1    +8.7
==================  ========  ========  ========  =======  =======  =======

The worst paths are:

.. code-block:: text

   vac_lane          setup/func/SS 0.14447 ns, u_queue.read_pointer[0]$_DFFE_PP_/QN to u_head.u_macro/addr_in[2]
   vac_lane          hold/func/FF 0.013658 ns, compare_record[0]$_DFF_P_/QN to previous[0]$_DFF_P_/D
   vac_top           setup/func/SS 0.12076 ns, in_cfg to u_ingress.in_ready$_SDFF_PP0_/D
   vac_top           hold/func/FF 0.008575 ns, scan_in[0] to u_lane0/scan_in[0]
   vac_top_hash_off  setup/func/SS 0.12 ns, in_cfg to u_ingress.in_ready$_SDFF_PP0_/D
   vac_top_hash_off  hold/func/FF 0.008708 ns, scan_in[0] to u_lane0/scan_in[0]

Without the flavour swap after routing, the lane's worst setup path is again
the head SRAM's address (+144.5 ps), and the top's is the admission of
``in_cfg`` (+120.8 ps). The top's hold at FF (+8.6 ps) is on the scan input
of lane 0 at the top's own level, timed against the lane's model.

2. Own checks
=============

The own checks on release 1.2 ended with:

.. code-block:: text

   check_scan lane: PASS (2 chains, 0 failures)
   check_scan top: PASS (10 chains, 0 failures)
   check_known rtl: PASS (0 unknown outputs shown, log build/checks/known_rtl/run.log)
   check_known netlist: PASS (0 unknown outputs shown, log build/checks/known_netlist/run.log)
   check_targets: PASS (12 items, 0 failures)
   check_ir: PASS (0 failures)
   check_flat: FAIL (6 sessions, 6 failures)
   bist_gate: PASS (16 runs in 38.4 s, results build/bist_gate)
   own checks failed: check-flat

and on release 1.3 (``make hash-off-checks``), where ``check_flat.tcl`` had
already been mended in the checkout (section 3), with every check passing.
``check-known-rtl`` of that step ran on the tree's RTL, because the run's
commit did not yet pass it the patched design (commit ``9acf171``). It passed
on the patched RTL when run by hand (3,646 edges checked).

3. Flat timing fault
====================

``check-flat`` failed every session with the same line:

.. code-block:: text

   FAIL func SS: 720 drivers without parasitics (build/checks/flat/func_SS.log)

The 720 drivers are the open outputs of the spare gates, 135 in each lane
copy and 180 in the top. They have no net, so nothing can be annotated, and
the check counted them with drivers whose nets lack parasitics. The timing
itself met. The check now counts an output with no net with the drivers that
have no load (commit ``dd25b41``), and the hand-off's read-back, which
failed the same way with 270 and 360 warnings, was mended alike. Run again
on the same build, it gave:

.. code-block:: text

   mode        corner  setup WNS   setup TNS  hold WNS   hold TNS  unannotated  partial
   func        SS          104.6         0.0      34.0        0.0            0        0
   func        FF          334.1         0.0      13.7        0.0            0        0
   check_flat: PASS (6 sessions, 0 failures)

Run 19 repeats the whole run at the mended commit.

4. Results against release 1.1
==============================

The figures of release 1.1 (run 15) and of this run are given in the
following table. Power is sign-off's at the peak workload at TT, and logic
power is the total less the SRAMs' power. The block counts four lanes and
the top.

===================================  ==================  =====================  =====================
Figure                               1.1 (run 15)        1.2                    1.3
===================================  ==================  =====================  =====================
Setup at SS, lane / top / flat (ps)  88.3 / 86.6 / 75.1  144.5 / 120.8 / 104.6  143.7 / 120.0 / 104.6
Hold at FF, lane / top / flat (ps)   12.7 / 10.4 / 8.6   13.7 / 8.6 / 13.7      13.7 / 8.7 / 13.7
Lane logic power (mW)                2.321               2.391                  2.393
Top logic power (mW)                 8.014               8.113                  8.114
Block logic power (mW)               17.30               17.68                  17.69
Block power at TT (mW)               83.7                84.07                  84.08
Hold cells, lane / top / block       150 / 438 / 1,038   3 / 623 / 635          as 1.2
Utilization, lane / top              52.73% / 50.59%     52.81% / 50.65%        as 1.2
SLVT share of the block              0.52%               0.44%                  as 1.2
IR drop at 1.25 x peak, worst        13.61 mV            12.84 mV               12.85 mV
Clock skew, lane / top (ps)          26.0 / 41.5         21.8 / 27.0            21.8 / 27.0
===================================  ==================  =====================  =====================

The block's logic power is 0.38 mW (2.2%) higher than in release 1.1. The
flavour swap is left out, the lane carries 15 more clock sinks and 165 spare
cells, and the top 20 sinks and 220 cells. The shares of these causes were
not separated. The lane's hold cells fell from 150 to 3, most of release
1.1's being on the history SRAM's write data and address, and the top's rose
from 438 to 623, of which 531 are on flip-flop data inputs, nearly all on
the ingress beat registers, as before. No hold margin, uncertainty or derate
was lowered.

5. Rebuild
==========

The routed DEF of each level has the same sha256 in this run, in the second
build of the same commit and in run 17's base, all at THREADS=8:

.. code-block:: text

   76001bd834e7b08256cc5ab68c6f290d0611c332a7089c05fd0cc0fc0696f3a1  build/vac_lane/final.def
   191b7aba632fb629f939ff7fa9fcdb4cceb6937a6427965405f071033583ce09  build/vac_top/final.def

The change checked both digests before and after it ran:

.. code-block:: text

   build/vac_lane/final.def: release 1.2 base, sha256 76001bd834e7b08256cc5ab68c6f290d0611c332a7089c05fd0cc0fc0696f3a1
   build/vac_top/final.def: release 1.2 base, sha256 191b7aba632fb629f939ff7fa9fcdb4cceb6937a6427965405f071033583ce09

6. Not checked
==============

The DRC deck ran on the windows that sign-off draws (36 of the lane's 96
and 205 of the top's 1,024). The equivalence checker of the flow was not run
on the changed levels, because it did not decide the changed lane in run
17.
