.. ============================================================================
.. 29_ci_bench_start.rst : a bench that the sign-off command could not start
.. ============================================================================

=====================================================================
Run 29: A Bench That the Sign-off Command Could Not Start in CI
=====================================================================

CI ran ``make ci`` on a clean checkout of commit ``0f51cb6`` and failed
after 312 s, in ``bench-signoff``. This run reads that failure, times the
bench checks at fixed core counts, and restores a sign-off report of this
build folder. No design, constraint, flow or sign-off input changed.

1. The failure
==============

The lane's ``mutants`` check ended in an error, while its ``lock``,
``design``, ``bench`` and ``coverage`` checks and all of the top's passed:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 56 s
           error run: the bench did not start: prlimit: failed to execute
           .../lane_bench/mutants/bench0/test=mbist_fault,sram_fault=lane3.head_2_7_1,
           lane3.hist_41_127_1,lane2.head_88_17_1,lane2.hist_130_1.sh: Text file busy
   SIGNOFF FAIL vac_lane (not signed off): 4 passed; failed: mutants; ...

``bench0`` is the check's run of the unmutated bench, whose tests the
command writes as scripts (12 in the lane's check) and starts side by side.
The system refused to start one because the file was still open for
writing at that moment. The message points to a race inside the command
between writing a script and starting it while other benches start. That
was read from the message and the folder's contents only; the command's
source was not read. The same test passed in the runs of section 2, and in
the run of the same commit on a fresh clone before it was submitted.

The check failed, as a check that can't run must, and nothing in the project
can mend the command. No row is listed in ``signoff/pending`` for it, since
the check passes whenever its benches start, and a row under which nothing
fails must be removed.

2. Timing at fixed core counts
==============================

``make ci`` left the command's core count to the command, which chose 4 on
this machine (15 cores), as seen in its bench build. Each level's
``lock,design,bench,coverage,mutants`` run was timed here, the lane's and
the top's side by side, each into a folder of its own:

.. list-table::
   :header-rows: 1

   * - Cores per run
     - Lane
     - Top
     - Result
   * - 1
     - 5 min 10 s
     - 10 min 48 s
     - both passed
   * - 4
     - 2 min 46 s
     - 4 min 27 s
     - both passed

The lane's ``mutants`` check alone at 8 cores took 1 min 41 s and passed.
One core per run might make the race rarer inside a check, but the
command still runs its groups side by side, and it would add about 13 minutes
to CI over the base and the changed release, past its 20-minute aim. The
bench checks of ``make ci`` now pass ``-j $(THREADS)`` to each run (4 by
default), which is what the command chose here, so that the count no longer
follows the host. This repeats runs exactly at a fixed count; it is not
claimed to make the race rarer.

After the change, ``.ci/run`` passed on a fresh clone of commit
``400918b`` in 16 min 16 s. In that clone, ``make bench-signoff`` and
``make eco-bench-signoff`` then ran side by side three more times (four
sign-off runs at 4 cores each on 15 cores), and every one passed. Counting
the runs above and the whole sign-off of section 3, the ``mutants`` check
ran 22 times at one level or the other in this run and started every bench
each time.

3. The lane's sign-off report
=============================

A ``signoff run`` of ``signoff/vac_lane.toml --only lock`` without
``--out`` emptied ``build/signoff/vac_lane``, which the own checks read.
``make lane-signoff THREADS=8`` ran the lane's whole sign-off again on the
routed design of run 28 in 5 min 24 s:

.. code-block:: text

   SIGNOFF PASS vac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It left ``runs/signoff.csv`` as committed.
