# Abancay-VAC

Abancay-VAC is the four-lane vertex attribute compressor of the tiler's parameter path. It takes
captured vertex records (four FP32 attributes each) two per cycle on a 256-bit valid/ready
stream, steers them by stream ID to four identical lanes, and turns each record into a
literal, exact-match or near-match token against a hash-found candidate and the lane's previous
record. A packer merges the tokens into 256-bit beats for the parameter-buffer writer through a
double-buffered staging store. The block is implemented in ASAP7 at 1 GHz (1.000 ns) at SS,
0.63 V, 100 C, as a lane partition (`vac_lane`, hardened once and placed four times) inside an
L-shaped top (`vac_top`). Release 2.0, the 1 GHz grade, is a drop-in for release 1.3 at 850 MHz:
same function, outline, pins and ports. Release 2.1, the current one, is release 2.0 with a lane
that spends a returned packer credit one edge sooner, as the specification requires, made as a
metal-only change on release 2.0's spare cells.

![Routed top: lanes 0 and 1 north-west, lanes 2 and 3 against the notch, staging banks south](doc/images/vac_top.png)

The picture is the routed top of release 2.0 from run 24
(`make doc/images/vac_top.png README_DEF=build/vac_top/final.def`), with the notch of the
neighbouring block in the north-east quarter. Release 2.1's top is the same DEF byte for byte
(run 27). Release 2.0 keeps release 1.3's outline, pins and macro places.

## Status

The releases are given in the following table. Each is built by `make` from its commit.
Releases 1.0 to 1.3 stand as recorded and take no further change. Timing closed at 1.000 ns also
holds at 1.176 ns, because hold does not depend on the period, so releases 2.0 and 2.1 serve the
850 MHz parts too. Like release 1.3, release 2.1 is built by the commit of its base: `make signoff`
rebuilds release 2.0 from the source, which keeps its RTL, applies the patches of `eco/` to a copy
and rewires the lane's spare cells by `eco/vac_lane_credit.tsv` (`flow/credit.mk`).

| Release | Commit | Clock | What it is | Record |
|---|---|---|---|---|
| 1.0 | `fd613b7` | 850 MHz | first signed-off design | [run 11](runs/11_release.rst) |
| 1.1 | `a7f0568` | 850 MHz | hold cells cut at their causes, flavour swap after routing | [run 16](runs/16_release_1_1.rst) |
| 1.2 | `95505a8` | 850 MHz | spare cells in the base layers | [run 20](runs/20_release_1_2.rst) |
| 1.3 | `95505a8` | 850 MHz | hash off (configuration bit 9) as a metal-only change on 1.2's spares | [run 21](runs/21_release_1_3.rst) |
| 2.0 | `9b2ab2c` | 1 GHz | the 1 GHz grade: new base layers with hash off in the source | [run 25](runs/25_release_2_0.rst) |
| 2.1 | `85bb6b2` | 1 GHz | packer credit spent at the edge after its capture, as a metal-only change on 2.0's spares | [run 27](runs/27_release_2_1.rst) |

The figures below come from run 27, recorded in [runs/](runs/index.rst) with its report lines. It
rebuilt release 2.0 on a new machine, with run 24's routed DEFs byte for byte, and made, signed off
and checked release 2.1 on it, stage by stage, at the flow of commit `85bb6b2`, which builds release
2.1. One clean `make signoff THREADS=8` at `85bb6b2` then repeated all of it in 1 h 25 min with exit
0, the same routed DEFs and the same sign-off figures. Run 28 repeated it once more on another new
machine, at commit `0b00d10`, in 59 min, with the same DEFs and figures, and passed both release
runs of release 2.1 again. The commits after `85bb6b2` change documents, CI and the unit benches
only; no sign-off input of either release changed.

- **Signed off:** `vac_lane` and `vac_top` of release 2.1 (configurations `vac_lane_credit` and
  `vac_top_credit`) each give **SIGNOFF PASS** in every mode (`func`, `scan_shift`, `mbist`) at
  SS, TT and FF with the locked limits, and `signoff run --release` passes at both levels. The
  lane's `frozen` check shows a metal-only change (0 cells added, removed, resized or moved, 5
  nets rerouted, nothing changed from V4 up), and the top's DEF is release 2.0's. Release 2.0's
  two configurations pass too. Every own check passes: scan shift through all
  ten chains, the four-state runs after reset, BIST on the routed netlists, routed targets
  (utilization, channels, SLVT share, skew, insertion and the 50 ps setup floor), the drop of
  both levels added at 1.25 times peak, flat timing and the reach of the spare cells.
- **Open:** nothing is listed as pending. The weaknesses that remain are named under
  [Known limits](#known-limits).

The targets of the specification at 1 GHz against the measured figures of release 2.1 are given in
the following table (run 27). Release 2.0 gave the same figures but where a row names it.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS | 1.000 ns, setup slack at least 50 ps at each level and flat, every mode | lane +109.0 ps, top +60.9 ps, flat +58.4 ps |
| Hold at FF | 8 ps uncertainty; flow margins 12 ps (lane) and 16 ps (top) | lane +12.9 ps, top +9.7 ps, flat +10.8 ps |
| Scan shift | 10 ns | met at both levels; every chain shifts in simulation |
| Port budgets at the top | input 530 ps, output 590 ps | met in the top's sign-off at every corner |
| Die area (outline at RTL freeze) | lane 7,805 um2, top 100,135 um2 | lane 7,804.6 um2, top 100,134.3 um2 |
| Utilization | lane 54%, top 52% | lane 53.02%, top 50.66% over the L |
| Channels between lanes | at most 12 um | 10.368 um |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | lane M2-M6, top M2-M7 signals, M7-M9 power at the top |
| SLVT share | at most 28% | lane 1.47%, top 9.88%, block 3.79% (LVT: 9.84%, 5.98%, 8.77%) |
| Static IR drop | lane 0.5%, top 1.9% at peak; 3% for both at 1.25 x peak | lane 0.449%, top 1.193%; both added 14.38 mV (2.05% of 0.70 V; 14.37 mV in 2.0), an estimate |
| Power at the peak workload (TT) | - | 91.7 mW for the block, of which 16.47 mW per lane; logic 21.23 mW in 2.0 and 0.002 mW more a lane in 2.1, an estimate |
| Latency without backpressure | at most 15 cycles | 14, the largest over the bench runs at 1.000 ns; no RTL change of releases 2.0 and 2.1 adds a cycle |
| Throughput, peak workload | at least 1.99 records per cycle | 2.00 |
| Synthesized cells | lane 18,400, top 24,000 | lane 9,247 (9,229 in 2.0), top 11,612 |
| Memory BIST on the final netlists | every macro passes, every fault found | ten macros pass; each planted fault raises its own flag only ([results](doc/bist_results.rst)) |

The aims of release 2.0 against release 1.3 ([run 19](runs/19_clean_signoff_repeat.rst)) are given
in the following table.

| Aim | Release 1.3 | Release 2.0 |
|---|---|---|
| Own skew limit, 5% of the period | 21.8 / 27.0 ps against 58.8 ps | lane 18.6 ps, top 29.0 ps against 50.0 ps |
| Own insertion limit, a third of the period | 203.5 / 371.2 ps against 400 ps | lane 192.5 ps, top 321.5 ps against 333.3 ps |
| Spare groups, reach about 15 / 25 um, about 1% of cells | 14.42 / 23.21 um | 14 groups, 14.36 um, 1.13% / 21 groups, 22.09 um, 1.11% |
| Hold cells (lane / top) | 3 / 623 | 89 / 736 |
| Logic power of the block at the peak workload | 17.69 mW | 21.23 mW (+2.88 clock rate, +0.04 threshold mix, +0.62 other) |
| Top's abstract | - | alike to 1.3's ([run 25](runs/25_release_2_0.rst)) |

The release 2.0 column comes from run 24. Release 2.1 keeps every figure of it but two: its lanes
draw 0.002 mW more each, and one spare gate of the lane is in use (125 of 126 free). Both its
abstracts are alike to release 2.0's (run 27).

SRAM timing and power rest on the typical views and power figures of the specification, so the
SRAM paths, the power and the IR drop are estimates.

## Hand-off

`make credit-handoff` builds the views of both levels of release 2.1 from their final routed
databases into `build/handoff_credit/vac_lane` and `build/handoff_credit/vac_top`, and reads each
one back with the tool that consumes it: GDS (the top merged with the lanes), LEF abstract,
Liberty at SS, TT and FF, the routed netlist, SPEF and the SDC of each mode. `make handoff` does
the same for release 2.0 into `build/handoff`. The two releases differ only in the lane's masks of
M1 to M4 and V1 to V3, and their boundary figures are equal. The
[Integration Notes](doc/integration.rst) list the views and give the block's boundary timing. The
other hand-over items are the bump map ([doc/bump_map.csv](doc/bump_map.csv),
[picture](doc/images/bump_map.png)), the IR maps at 1.25 times peak
([lane](doc/images/ir_lane.png), [top](doc/images/ir_top.png)) with the grid as built in section 10
of the [Floorplan](doc/floorplan.rst), and the [BIST results on the final netlists](doc/bist_results.rst),
all from release 2.1 in run 27.

## Known limits

These are not misses of a target, and each is written up where it is named.

- The SRAMs of the kit have only typical timing views and no layout. Their paths are timed under
  the derates that the [Constraints](doc/constraints.rst) derive, their power is the
  specification's figure, and their layout is a black box in every GDS, so SRAM timing, the power
  and the IR drop are estimates.
- The kit has one set of extraction rules, so the SPEF of every corner is the same extraction,
  and the top's Liberty models the functional mode only
  ([Integration Notes](doc/integration.rst), section 5).
- Mutants that survive the testbench, and the one pair of BIST flags (the two staging banks)
  whose OR no run tells apart, are listed in the [Verification](doc/verification.rst) document
  with their reasons. Records delayed by output saturation have no latency bound; the rule that
  decides them is given there.
- The lane chain ends reach `scan_out[7:0]` through a gate on `scan_en`, so these ports are 0
  outside scan shift ([Constraints](doc/constraints.rst), section 3).
- The top's hold cells on the ingress beat registers remain the largest class (504 of 736). Their
  hold from the input ports counts from the early clock of the reference register against their
  own late clock, with no common path credited ([run 14](runs/14_hold_at_cause.rst)).
- The 59 ps delay cell on the `in_sid[0]` port net lies on the top's worst setup path to
  `in_ready` (+60.9 ps), although `in_ready` needs none of its delay for hold: hold repair put it
  ahead of the fork. Behind the fork it would give that path 52.6 ps, but the top's worst setup
  would rise only to about +63.2 ps (from `in_sid[5]`), since the `in_ready` cone itself bounds
  it. The next base layers would split the record inputs before hold repair
  ([run 26](runs/26_scan_hold_cells_2_0.rst)).
- 102 of the top's 116 hold cells on scan inputs serve the flow's hold margin of 16 ps, not
  sign-off: synthesis at 1.000 ns gives the 256 `out_data` registers LVT flops, whose scan hops
  then have 15.4 ps of hold slack on average before any cell, and at least 10.4 ps. The next
  base layers would give them RVT flops, with which 3 of those hops, not 139, lie under the
  margin ([run 26](runs/26_scan_hold_cells_2_0.rst)).
- The top's clock tree clocks its registers 49.7 ps sooner than release 1.3's, but its deepest
  branch has 12 levels against 11 ([run 24](runs/24_clean_signoff_2_0_repeat.rst)).
- The gate-level BIST bench is locked at a 1.176 ns clock. Its netlist simulation has no delays,
  and the sign-off's own gate-level runs take the bench's BIST runs at 1.000 ns on both levels.
- The top's bench catches a hash that takes its width or enables when the record is queued only
  by chance; the lane's unit bench of entries queued behind a stall catches it on purpose
  ([Verification](doc/verification.rst), section 8).
- The top's bench passes on release 2.0's late packer credit too, and none of its runs drains one
  lane alone. The lane's credit unit bench and the top's drain unit bench of release 2.1 are the
  tests of the change, and both fail on release 2.0's RTL. They live in the change's patch and run
  in `make ci`, not in sign-off, and the drain bench runs in RTL only, with one sequence
  ([Verification](doc/verification.rst), section 9).
- The source RTL stays release 2.0's until the next base layers, so release 2.1's RTL is the
  source with `eco/credit_rtl.patch` applied (`make eco-source`, into `build/eco/src`).
- The skew (50 ps) and insertion-delay (333 ps) limits of the own checks are the project's
  choice, 5% and a third of the period; the specification gives none.
- The DRC deck of the sign-off runs on the windows that the command draws, not on the whole die.
  Three draws of release 2.1's lane covered 57 of its 96 windows, among them every net that the
  change rerouted, and a second draw of the top's windows passed too ([run 28](runs/28_rebuild_2_1.rst)).
- The sign-off command (1.6d) once failed to start a bench in the lane's `mutants` check of a CI
  run, with `prlimit: failed to execute ...sh: Text file busy`, on a bench script that it had
  just written. The check then failed, as a check that can't run must, and so did CI. The message
  points to a race inside the command between writing a bench's script and starting it while
  other benches start side by side. The project cannot mend it, and it was not seen in the other
  runs of these checks ([run 29](runs/29_ci_bench_start.rst)). Nothing is listed as pending for
  it, since the check passes whenever its benches start.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's own test, the power scripts' own test, the unit benches, the testbench in
Verilator, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at
both levels, the same on the patched copy of release 2.1 with its unit benches (the credit and
drain benches must fail on the unpatched RTL), the lane through placement with its stage checks, equivalence of
its placed netlist to the RTL, its floorplan check and early sign-off, and the top through
placement against an abstract of the placed lane with its floorplan check and early sign-off.

`make signoff THREADS=8` rebuilds both levels of release 2.0 from RTL to GDS, runs each level's
whole sign-off, makes release 2.1 on it (`make credit-signoff`) with its whole sign-off, recording
the figures in `runs/signoff.csv`, and then runs the project's own checks on both releases
(`make own-checks` and `make credit-checks`), which the [Own Checks](doc/checks.rst) document
describes. `make credit-handoff` then builds the hand-off views, `make credit-power-maps
POWER_RUN=NN` the bump and IR maps and grid tables, and `make credit-bist-doc` the BIST results
document, each of release 2.1. A whole run of `make signoff` took 59 min on 8 threads in run 28
(1 h 25 min on the machine of run 27).

A metal-only change is made by the ECO route stage (`flow/eco.mk`), which rewires spare cells by a
connection table and routes only the changed nets while every other net is held as it is.

`make top-probes`, after `make top-signoff`, times every scan hop of the routed top and the
paths of one input port with the sign-off's parasitics in the timer that sign-off runs, with
trials of another cell flavour or without a port's hold cells (`flow/probes.mk`, run 26).

`make lane-cells` and `make top-cells` count each level's placed cells by origin and class its
hold buffers by the pin their chain ends on and by clock-gate branch, in `reports/` of the level.
With `CELLS_BUILD=DIR` they count another build's databases without writing into it, and put
their tables under `CELLS_OUT` (`build/baseline` by default). `make compare-abstracts
BASELINE_VIEWS=DIR` compares the abstracts of both levels with those of an earlier hand-off
folder.

The tools are named in one place, [tools/](tools/README.rst): synthesis, the router, the
simulator and the equivalence checker, with their versions and the steps each runs. The project
also needs the installed `signoff` command, which is its sign-off, OpenROAD, OpenSTA, Verilator
and KLayout with its Python module, and the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sram/` | simulation models of the three SRAM macros, with fault planting |
| `tb/`, `tests/` | testbench and port monitors, gate-level BIST bench, unit benches, model test and cases |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC of each level for `func`, `scan_shift` and `mbist`, and the port drivers |
| `flow/` | floorplan, grid, placement, spare cells, scan, clock tree, routing, ECO route, view and hand-off scripts |
| `eco/` | release 2.1's RTL and unit-bench patches and its spare-cell connection table |
| `scripts/` | bench runners, own checks, bump and IR maps, cell accounting, timing probes, GDS merge |
| `signoff/` | sign-off configurations of both levels for releases 2.0 and 2.1, and the locked limits |
| `doc/` | specification, interface, design review, constraints, floorplan, verification, checks, integration, BIST results |
| `runs/` | table and records of the implementation runs |
