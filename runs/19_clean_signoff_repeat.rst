.. ============================================================================
.. 19_clean_signoff_repeat.rst : clean sign-off of releases 1.2 and 1.3
.. ============================================================================

=================================================
Run 19: Clean Sign-off of Releases 1.2 and 1.3
=================================================

Run 19 repeats run 18 at commit ``dd25b41``, which mends the flat timing
check and the hand-off read-back for the open outputs of the spare gates. It
is one clean ``make signoff THREADS=8`` from a fresh checkout into an empty
build folder (``/var/cache/abancay/run19``). It took 1 h 20 min on 8 threads (peak 13.0 GB), with the hand-off of each
release running beside it, and ended with exit 0. The hand-off views of both releases, the drop maps
and the BIST results were made on the same build.

1. Sign-off
===========

The last lines of the four sign-off runs are:

.. code-block:: text

   SIGNOFF PASS vac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS vac_lane_hash_off: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top_hash_off: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure of the four reports equals run 18's but the bench's simulation
time, so the slack, power, drop and ``frozen`` figures of run 18 (sections 1
and 4 there) hold for this run.

2. Own checks
=============

The own checks of release 1.2 (``make own-checks``) ended with:

.. code-block:: text

   check_scan lane: PASS (2 chains, 0 failures)
   check_scan top: PASS (10 chains, 0 failures)
   check_known rtl: PASS (0 unknown outputs shown, log build/checks/known_rtl/run.log)
   check_known netlist: PASS (0 unknown outputs shown, log build/checks/known_netlist/run.log)
   check_targets: PASS (12 items, 0 failures)
   check_ir: PASS (0 failures)
   check_flat: PASS (6 sessions, 0 failures)
   bist_gate: PASS (16 runs in 42.6 s, results build/bist_gate)
   worst reach          14.42 um (u_mbist.fold_a[6]$_DFF_P_), limit 15.0 um
   worst reach          23.21 um (u_packer.beat_data[29]$_DFF_P_), limit 25.0 um
   own checks passed

and those of release 1.3 (``make hash-off-checks``) with:

.. code-block:: text

   check_scan lane: PASS (2 chains, 0 failures)
   check_scan top: PASS (10 chains, 0 failures)
   check_known rtl: PASS (0 unknown outputs shown, log build/checks/hash_off/known_rtl/run.log)
   check_known netlist: PASS (0 unknown outputs shown, log build/checks/hash_off/known_netlist/run.log)
   check_targets: PASS (12 items, 0 failures)
   check_ir: PASS (0 failures)
   check_flat: PASS (6 sessions, 0 failures)
   bist_gate: PASS (16 runs in 36.6 s, results build/eco/bist_gate)
   worst reach          14.42 um (u_mbist.fold_a[6]$_DFF_P_), limit 15.0 um
   worst reach          23.21 um (u_packer.beat_data[29]$_DFF_P_), limit 25.0 um
   own checks passed

The RTL run of release 1.3 is on the patched RTL. The flat timing of both
releases gives setup +104.6 ps at SS and hold +13.7 ps at FF in the
functional mode, and the worst drop at 1.25 times peak is 12.84 mV (1.2) and
12.85 mV (1.3) at ``u_lane3`` on VSS, against 21.0 mV.

3. Rebuild
==========

The routed DEF of each level of release 1.2 has the same sha256 in three
builds from a clean checkout at THREADS=8: run 18 and its second layout
build (commit ``c68c295``), and this run (commit ``dd25b41``, whose layout
scripts are those of ``c68c295``). Run 17's candidate base, built in steps in
a working tree, has the same digests too.

.. code-block:: text

   76001bd834e7b08256cc5ab68c6f290d0611c332a7089c05fd0cc0fc0696f3a1  build/vac_lane/final.def
   191b7aba632fb629f939ff7fa9fcdb4cceb6937a6427965405f071033583ce09  build/vac_top/final.def

The tools were those of ``tools/README.rst`` (section 1), which
``make tools-check`` printed unchanged, with signoff 1.6d, OpenROAD 26Q2 and
KLayout 0.30.8.

4. Hand-off and documents
==========================

``make handoff`` (release 1.2, 14 min) and ``make hash-off-handoff``
(release 1.3, 13.5 min) passed their read-back. Both abstracts of
release 1.2 are alike to release 1.1's (``make compare-abstracts
BASELINE_VIEWS`` on run 15's hand-off: 316 pins and obstructions of the lane,
567 of the top), and the changed lane's abstract is alike to release 1.2's.

``make power-maps POWER_RUN=19`` and ``make bist-doc BIST_RUN=19`` were run
for release 1.2 into ``build/release_1_2``, and ``make hash-off-power-maps
POWER_RUN=19`` and ``make hash-off-bist-doc BIST_RUN=19`` for release 1.3
into ``doc/``, so the committed drop maps, grid tables and BIST results are
those of release 1.3. The bump map is the same for both.
