.. ============================================================================
.. 23_clean_signoff_2_0.rst : first clean sign-off of release 2.0
.. ============================================================================

==============================================
Run 23: First Clean Sign-off of Release 2.0
==============================================

Run 23 is one clean ``make signoff THREADS=8`` of commit ``11ed043`` from a
fresh checkout into an empty build folder (``/var/cache/abancay/run23``). It
took 30 min 4 s (peak 9.9 GB) and ended with exit 2, because one own check
failed. Both levels gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS vac_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vac_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a checkout outside the project's own folder,
and ``make ci`` and the release runs compare the lock.

1. Own checks
=============

Eight of the nine own checks passed. The scan check of the top stopped at
the first lane chain end:

.. code-block:: text

   check_scan top: ERROR build/checks/scan_top/top.v: chain from scan_in[0] stops at net _04789_ after 1947 flops

Its trace passed buffers, inverters and lockup latches only, and the lane
chain ends now reach ``scan_out[7:0]`` through a gate on ``scan_en`` (run
22). The CI floorplan check had failed on the same gates of the placed top
at commit ``9a4cc09``. Both checks now pass such a gate when its other input
comes from ``scan_en``, and fail when it does not (Own Checks, section 9).
The fixed scan check shifts all ten chains of this run's databases. Run 24
repeats the whole run at the fixed commit.

2. Figures
==========

The figures of the two sign-off runs and of the own checks are those of run
24, whose databases have the same digests (run 24, section 1).
