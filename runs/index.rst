.. ============================================================================
.. index.rst : table of the implementation runs
.. ============================================================================

====================
Implementation Runs
====================

Each run that decided something has a record beside this table. Slack is in
picoseconds, setup at SS and hold at FF (at SS where the clocks are still
ideal), and a dash marks a figure that the stage does not have. The sign-off
figures of the last passing run of each level stand in ``signoff.csv``,
which the sign-off command writes.

===  =====  ==================  ======  =======  =====  ========  ===  =================
Run  Level  Stage reached       WNS     TNS      Hold   Overflow  DRC  Area
===  =====  ==================  ======  =======  =====  ========  ===  =================
01   both   synthesis           met     0        -      -         -    lane 3,405 um2
02   lane   detailed placement  +126.6  0        +45.0  -         -    core 7,418 um2
03a  top    detailed placement  +76.9   0        +22.9  -         -    L core 72,474 um2
03b  top    detailed placement  +94.1   0        +23.0  -         -    L core 72,474 um2
04a  lane   sign-off, FAIL      +189.5  0        +7.0   0         33   die 7,805 um2
04b  lane   sign-off, PASS      +190.3  0        +7.1   0         0    die 7,805 um2
05   both   flat timing, FAIL   -171.9  -11,088  +7.4   -         -    L core 72,474 um2
06a  lane   sign-off, PASS      +202.6  0        +7.5   0         0    die 7,805 um2
06b  top    sign-off, OPEN      +118.6  0        +9.8   0         604  L core 73,485 um2
08   both   sign-off, FAIL      +92.1   0        +7.5   0         0    L core 73,738 um2
09   top    detailed route      +76.0   0        +9.2   0         0    L core 73,738 um2
10a  lane   sign-off, PASS      +202.6  0        +7.5   0         0    die 7,805 um2
10b  top    sign-off, PASS      +92.1   0        +9.9   0         0    L core 73,738 um2
11a  lane   release, PASS       +202.6  0        +7.5   0         0    die 7,805 um2
11b  top    release, PASS       +92.1   0        +9.9   0         0    L core 73,738 um2
12   both   count of release    +92.1   0        +7.5   0         0    L core 73,738 um2
13a  lane   detailed route      +126.8  0        +8.1   0         0    die 7,805 um2
13b  top    detailed route      +85.6   0        +2.1   0         0    L core 73,738 um2
14a  lane   sign-off, PASS      +88.3   0        +12.7  0         0    die 7,805 um2
14b  top    sign-off, PASS      +88.3   0        +12.3  0         0    L core 73,738 um2
15a  lane   sign-off, PASS      +88.3   0        +12.7  0         0    die 7,805 um2
15b  top    sign-off, PASS      +86.6   0        +10.4  0         0    L core 73,738 um2
16a  lane   release, PASS       +88.3   0        +12.7  0         0    die 7,805 um2
16b  top    release, PASS       +86.6   0        +10.4  0         0    L core 73,738 um2
17a  lane   sign-off, FAIL      +152.4  0        +14.3  0         0    die 7,805 um2
17b  lane   sign-off, PASS      +144.5  0        +13.7  0         0    die 7,805 um2
17c  both   metal-only change   +130.9  0        +13.7  0         0    lane 35, top 5 nets
18a  lane   sign-off, PASS      +144.5  0        +13.7  0         0    die 7,805 um2
18b  top    sign-off, PASS      +120.8  0        +8.6   0         0    L core 73,738 um2
18c  lane   1.3 sign-off, PASS  +143.7  0        +13.7  0         0    die 7,805 um2
18d  top    1.3 sign-off, PASS  +120.0  0        +8.7   0         0    L core 73,738 um2
19a  lane   sign-off, PASS      +144.5  0        +13.7  0         0    die 7,805 um2
19b  top    sign-off, PASS      +120.8  0        +8.6   0         0    L core 73,738 um2
19c  lane   1.3 sign-off, PASS  +143.7  0        +13.7  0         0    die 7,805 um2
19d  top    1.3 sign-off, PASS  +120.0  0        +8.7   0         0    L core 73,738 um2
20a  lane   release, PASS       +144.5  0        +13.7  0         0    die 7,805 um2
20b  top    release, PASS       +120.8  0        +8.6   0         0    L core 73,738 um2
21a  lane   1.3 release, PASS   +143.7  0        +13.7  0         0    die 7,805 um2
21b  top    1.3 release, PASS   +120.0  0        +8.7   0         0    L core 73,738 um2
22a  lane   sign-off, FAIL      +87.8   0        +13.2  0         0    die 7,805 um2
22b  top    timing at 1 GHz     +75.4   0        +12.8  0         -    L core 73,738 um2
23a  lane   sign-off, PASS      +109.0  0        +12.9  0         0    die 7,805 um2
23b  top    sign-off, PASS      +60.9   0        +9.7   0         0    L core 73,738 um2
24a  lane   sign-off, PASS      +109.0  0        +12.9  0         0    die 7,805 um2
24b  top    sign-off, PASS      +60.9   0        +9.7   0         0    L core 73,738 um2
25a  lane   release, PASS       +109.0  0        +12.9  0         0    die 7,805 um2
25b  top    release, PASS       +60.9   0        +9.7   0         0    L core 73,738 um2
26   top    timing probes       +60.9   0        +9.7   -         -    L core 73,738 um2
27a  lane   sign-off, FAIL      +109.0  0        +12.9  0         0    die 7,805 um2
27b  lane   sign-off, PASS      +109.0  0        +12.9  0         0    die 7,805 um2
27c  top    sign-off, PASS      +60.9   0        +9.7   0         0    L core 73,738 um2
27d  lane   metal-only change   +102.1  0        +13.2  0         0    lane 5 nets
27e  lane   2.1 sign-off, PASS  +109.0  0        +12.9  0         0    die 7,805 um2
27f  top    2.1 sign-off, FAIL  +60.9   0        +9.7   0         0    L core 73,738 um2
27g  top    2.1 sign-off, PASS  +60.9   0        +9.7   0         0    L core 73,738 um2
27h  lane   2.1 release, PASS   +109.0  0        +12.9  0         0    die 7,805 um2
27i  top    2.1 release, PASS   +60.9   0        +9.7   0         0    L core 73,738 um2
27j  both   clean make signoff  +60.9   0        +9.7   0         0    L core 73,738 um2
28a  both   clean make signoff  +60.9   0        +9.7   0         0    L core 73,738 um2
28b  lane   2.1 release, PASS   +109.0  0        +12.9  0         0    die 7,805 um2
28c  top    2.1 release, PASS   +60.9   0        +9.7   0         0    L core 73,738 um2
29   lane   sign-off, PASS      +109.0  0        +12.9  0         0    die 7,805 um2
===  =====  ==================  ======  =======  =====  ========  ===  =================

The records are:

* ``01_trial_synthesis.rst``: cell counts and the token FIFO depth
* ``02_lane_placed.rst``: lane floorplan and placed timing
* ``03_top_out_ready.rst``: the out_ready path and the three-beat buffer
* ``04_lane_signoff.rst``: the lane's first sign-off, its three failures and
  the passing run
* ``05_flat_timing.rst``: the mbist_mode path that only flat timing showed
* ``06_top_signoff.rst``: the routed top's sign-off and its open items
* ``07_rtl_freeze.rst``: RTL freeze, routed areas and the outline for the
  next pass
* ``08_via_pads.rst``: the M4.W.3 markers on the lane's via pads, and the
  trial sign-off of both levels on the new outline
* ``09_top_buffers.rst``: the top's cells by origin, and the crosstalk cures
  that put buffers on the lane nets
* ``10_clean_signoff.rst``: one clean ``make signoff`` of both levels, the
  own checks and the hand-off views
* ``11_release.rst``: the release runs and the contents of release 1.0
* ``12_baseline_1_0.rst``: release 1.0's cells by origin, hold buffers by
  class and clock-gate branch, area, power and slack, as the baseline for
  later builds
* ``13_delay_cells.rst``: the kit's delay cells in hold repair, against
  buffers alone
* ``14_hold_at_cause.rst``: hold cells cut at their causes (chain order by
  clock-gate branch, SRAM clocks, no padding), the threshold swap, and the
  two faults of its clean sign-off
* ``15_clean_signoff_1_1.rst``: one clean ``make signoff`` of release 1.1,
  its cells, power, abstracts and boundary against release 1.0
* ``16_release_1_1.rst``: the release runs and the contents of release 1.1
* ``17_spares_and_trial.rst``: spare cells, the lane's drop under them, and
  the hash-off change tried on the candidate 1.2 databases
* ``18_clean_signoff_1_2_1_3.rst``: the first clean ``make signoff`` of
  releases 1.2 and 1.3, with the flat timing check's fault on the spare
  outputs
* ``19_clean_signoff_repeat.rst``: the clean ``make signoff`` of releases
  1.2 and 1.3 at the mended commit, its own checks, digests and hand-off
* ``20_release_1_2.rst``: the release runs, base digests and contents of
  release 1.2
* ``21_release_1_3.rst``: the release runs, the metal-only change and its
  targets, release 1.3
* ``22_first_pass_1ghz.rst``: both levels at 1.000 ns, the fixes of the
  RTL, placement and clock tree, the lane's drop and the flat port reference
* ``23_clean_signoff_2_0.rst``: the first clean ``make signoff`` of release
  2.0, whose scan check stopped at the gates on the lane chain ends
* ``24_clean_signoff_2_0_repeat.rst``: the clean ``make signoff`` of release
  2.0 at the mended commit, its own checks, and its figures against release
  1.3 (cells by origin, hold cells by class, clock trees, power by cause)
* ``25_release_2_0.rst``: the release runs, the abstracts against release
  1.3 and the contents of release 2.0
* ``26_scan_hold_cells_2_0.rst``: the causes of the top's scan-input hold
  cells and of the delay cell on ``in_sid[0]`` in release 2.0, traced by
  timing probes of its routed top, and what the next base layers would
  change for them
* ``27_release_2_1.rst``: the rebuilt 2.0 base on a new machine, the packer
  credit change on its spare cells, the sign-off, release runs and own
  checks of release 2.1, and the lock and frozen failures on the way
* ``28_rebuild_2_1.rst``: both releases rebuilt and signed off again on
  another new machine, the release runs of release 2.1, further mutant
  draws of release 2.1, and the unit benches that they and the packer credit
  change led to
* ``29_ci_bench_start.rst``: a bench of the lane's mutant check that the
  sign-off command could not start in CI, the bench checks timed at fixed
  core counts, and the lane's sign-off report run again
