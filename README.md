# Abancay-VAC

Abancay-VAC is the four-lane vertex attribute compressor of the tiler's parameter path. It takes
captured vertex records (four FP32 attributes each) two per cycle on a 256-bit valid/ready
stream, steers them by stream ID to four identical lanes, and turns each record into a
literal, exact-match or near-match token against a hash-found candidate and the lane's previous
record. A packer merges the tokens into 256-bit beats for the parameter-buffer writer through a
double-buffered staging store. The block is implemented in ASAP7 at 850 MHz (1.176 ns) at SS,
0.63 V, 100 C, as a lane partition (`vac_lane`, hardened once and placed four times) inside an
L-shaped top (`vac_top`).

![Routed top: lanes 0 and 1 north-west, lanes 2 and 3 against the notch, staging banks south](doc/images/vac_top.png)

The picture is the routed top of run 15 (`make doc/images/vac_top.png`), with the notch of the
neighbouring block in the north-east quarter.

## Status

**Release 1.1 is commit `a7f0568`** ([release record](runs/16_release_1_1.rst)). It keeps the
RTL, outline, pins, abstracts, limits and targets of release 1.0 (commit `fd613b7`), with a
ninth of the hold cells and less logic power. `signoff run --release` gives SIGNOFF PASS at
both levels on it, with no open line. The commits after it change documents only, and release
1.0 stays at its own commit, unchanged.

The figures below come from run 15, one clean `make signoff` at commit `d15bc6a`, recorded in
[runs/](runs/index.rst) with its report lines.

- **Signed off:** `vac_lane` and `vac_top` each give **SIGNOFF PASS** in every mode (`func`,
  `scan_shift`, `mbist`) at SS, TT and FF, and every own check passes on the same databases:
  scan shift through all ten chains, the four-state run after reset, BIST on the routed
  netlists, routed targets, the IR drop of both levels at 1.25 times peak, and flat timing.
- **Open:** nothing is listed as pending. The weaknesses that remain are named under
  [Known limits](#known-limits).

The targets of the specification against the measured figures are given in the following table.
Every figure is from run 15 unless another source is named.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS | 1.176 ns | setup slack: lane +88.3 ps, top +86.6 ps, flat +75.1 ps |
| Hold at FF | 8 ps uncertainty | slack after it: lane +12.7 ps, top +10.4 ps, flat +8.6 ps |
| Scan shift | 10 ns | met at both levels; every chain shifts in simulation |
| Port budgets at the top | input 530 ps, output 590 ps | met in the top's sign-off and in the hand-off model |
| Die area (outline at RTL freeze) | lane 7,805 um2, top 100,135 um2 | lane 7,804.6 um2, top 100,134.3 um2 |
| Utilization | lane 54%, top 52% | lane 52.73%, top 50.59% over the L |
| Channels between lanes | at most 12 um | 10.368 um |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | lane M2-M6, top M2-M7 signals, M7-M9 power at the top |
| SLVT share | at most 28% | lane 0.66%, top 0.15%, block 0.52% |
| Static IR drop at 1.25 x peak | 3% per rail | both levels added: 13.61 mV worst (1.94% of 0.70 V), an estimate |
| Power at the peak workload (TT) | - | 83.7 mW for the block, of which 15.19 mW per lane, an estimate |
| Latency without backpressure | at most 15 cycles | 14, the largest over the bench runs; records that output saturation delayed are decided per record ([Verification](doc/verification.rst)) |
| Throughput, peak workload | at least 1.99 records per cycle | 2.00 |
| Synthesized cells | lane 18,400, top 24,000 | lane 9,205, top 11,567 |
| Memory BIST on the final netlists | every macro passes, every fault found | ten macros pass; each planted fault raises its own flag only ([results](doc/bist_results.rst)) |

The aims of release 1.1 against release 1.0 (run 10) are given in the following table
([run 12](runs/12_baseline_1_0.rst) for 1.0, [run 15](runs/15_clean_signoff_1_1.rst) for 1.1).

| Aim | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold cells of the block (4 lanes and the top), at most 4,549 | 9,098 | 1,038 |
| Scan-input hold cells, cut by at least 80% | 5,734 | 34 (99.4% fewer) |
| Logic power of the block at the peak workload, lower than 1.0 | 17.87 mW | 17.30 mW |
| Setup at SS, at least 59 ps at every level and flat | 202.6 / 92.1 / 76.0 ps | 88.3 / 86.6 / 75.1 ps |
| Hold at FF, no lower than 1.0 (lane / top / flat) | 7.5 / 9.9 / 8.3 ps | 12.7 / 10.4 / 8.6 ps |
| Abstracts of both levels | - | same outline and pins as 1.0 |

SRAM timing and power rest on the typical views and power figures of the specification, so the
SRAM paths, the power and the IR drop are estimates.

## Hand-off

`make handoff` builds the views of both levels from their final routed databases into
`build/handoff/vac_lane` and `build/handoff/vac_top`, and reads each one back with the tool that
consumes it: GDS (the top merged with the lanes), LEF abstract, Liberty at SS, TT and FF, the
routed netlist, SPEF and the SDC of each mode. The [Integration Notes](doc/integration.rst) list
the views and give the block's boundary timing. The other hand-over items are the bump map
([doc/bump_map.csv](doc/bump_map.csv), [picture](doc/images/bump_map.png)), the IR maps at 1.25
times peak ([lane](doc/images/ir_lane.png), [top](doc/images/ir_top.png)) with the grid as built in
section 10 of the [Floorplan](doc/floorplan.rst), and the
[BIST results on the final netlists](doc/bist_results.rst).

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
- The top's 412 hold cells on the ingress beat registers are the largest class left. Their hold
  from the input ports counts from the early clock of the reference register against their own
  late clock, with no common path credited. Clocking them a tree level early halved these
  cells but spread the clock arrivals to 62.8 ps, over the own checks' 58.8 ps, so it is not
  done ([run 14](runs/14_hold_at_cause.rst)).
- Flat hold (+8.6 ps) and the top's hold (+10.4 ps) lie close to release 1.0's +8.3 and +9.9 ps,
  and the threshold swap after routing saves little power, because leakage is a small part of
  logic power at TT.
- The skew (58.8 ps) and insertion-delay (400 ps) limits of the own checks are the project's
  choice; the specification gives none.
- The DRC deck of the sign-off runs on the windows that the command draws (205 of the top's
  1,024, 36 of the lane's 96), not on the whole die.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's own test, the power scripts' own test, the unit benches, the testbench in
Verilator, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at
both levels, the same tests on the patched copy of the hash-off change (`make eco-ci`), the lane
through placement with its stage checks, equivalence of its placed netlist
to the RTL, its floorplan check and early sign-off, and the top through placement against an
abstract of the placed lane with its floorplan check and early sign-off.

`make signoff` rebuilds both levels from RTL to GDS, runs each level's whole sign-off (recording
its figures in `runs/signoff.csv`) and then the project's own checks (`make own-checks`), which
the [Own Checks](doc/checks.rst) document describes. `make handoff` then builds the hand-off
views, `make power-maps POWER_RUN=NN` the bump and IR maps and grid tables, and `make bist-doc`
the BIST results document. A whole run of `make signoff` takes about 35 minutes on 8 threads.

The hash-off change of release 1.3 is kept as patches in `eco/`, so the tree still builds the
frozen design. `make eco-source` applies them to a copy in `build/eco/src`, `make eco-bench`
runs the patched testbench there, and `make eco-bench-signoff` runs the sign-off checks of the
bench on `signoff/vac_lane_hash_off.toml` and `signoff/vac_top_hash_off.toml`
([Verification](doc/verification.rst), section 8).

`make lane-cells` and `make top-cells` count each level's placed cells by origin and class its
hold buffers by the pin their chain ends on and by clock-gate branch, in `reports/` of the level.
With `CELLS_BUILD=DIR` they count another build's databases without writing into it, and put
their tables under `CELLS_OUT` (`build/baseline` by default). `make compare-abstracts
BASELINE_VIEWS=DIR` compares the abstracts of both levels with those of an earlier hand-off
folder. The figures of release 1.0 to compare against are in [run 12](runs/12_baseline_1_0.rst), and
release 1.0's hand-off abstracts are compared with release 1.1's in [run 15](runs/15_clean_signoff_1_1.rst).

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
| `flow/` | floorplan, grid, placement, scan, clock tree, routing, power recovery, view and hand-off scripts |
| `scripts/` | bench runners, own checks, bump and IR maps, cell accounting, GDS merge |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, constraints, floorplan, verification, checks, integration, BIST results |
| `runs/` | table and records of the implementation runs |
