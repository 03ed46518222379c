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

The picture is the routed top of release 1.3 from run 19
(`make doc/images/vac_top.png README_DEF=build/eco/vac_top/final.def`), with the notch of the
neighbouring block in the north-east quarter.

## Status

The releases are given in the following table. Each is built by `make` from its commit.
Releases 1.2 and 1.3 come from one commit: `make signoff` builds the base layers of 1.2, signs
them off, makes the hash-off change of 1.3 on them and signs that off. `signoff run --release`
gives SIGNOFF PASS with no open line for each level of each release on its own commit. The
commits after `95505a8` change documents only.

| Release | Commit | What it is | Record |
|---|---|---|---|
| 1.0 | `fd613b7` | first signed-off design | [run 11](runs/11_release.rst) |
| 1.1 | `a7f0568` | hold cells cut at their causes, flavour swap after routing | [run 16](runs/16_release_1_1.rst) |
| 1.2 | `95505a8` | spare cells in the base layers, otherwise 1.1's RTL, outline, pins and limits | [run 20](runs/20_release_1_2.rst) |
| 1.3 | `95505a8` | hash off (configuration bit 9) as a metal-only change on 1.2's spares | [run 21](runs/21_release_1_3.rst) |

The figures below come from run 19, one clean `make signoff THREADS=8` at commit `dd25b41`,
recorded in [runs/](runs/index.rst) with its report lines. Run 18, the same run at commit
`c68c295`, gave the same databases and sign-off figures, and failed only the flat timing check,
which counted the open outputs of the spare gates as unannotated drivers and was then mended.

- **Signed off:** `vac_lane` and `vac_top` of release 1.2, and the changed configurations
  `vac_lane_hash_off` and `vac_top_hash_off` of release 1.3, each give **SIGNOFF PASS** in
  every mode (`func`, `scan_shift`, `mbist`) at SS, TT and FF, the changed ones with `frozen`
  (same cells, fill, pins and outline, no shape above M4), `equiv` and `rtl` against the
  patched RTL. Every own check passes on the databases of both releases: scan shift through
  all ten chains, the four-state run after reset, BIST on the routed netlists, routed targets,
  the IR drop of both levels at 1.25 times peak, flat timing and the reach of the spare cells.
- **Open:** nothing is listed as pending. The weaknesses that remain are named under
  [Known limits](#known-limits).

The targets of the specification against the measured figures are given in the following table,
for release 1.3 unless another release is named.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS | 1.176 ns | setup slack: lane +143.7 ps, top +120.0 ps, flat +104.6 ps (1.2: +144.5, +120.8, +104.6 ps) |
| Hold at FF | 8 ps uncertainty | slack after it: lane +13.7 ps, top +8.7 ps, flat +13.7 ps (1.2: +13.7, +8.6, +13.7 ps) |
| Scan shift | 10 ns | met at both levels; every chain shifts in simulation |
| Port budgets at the top | input 530 ps, output 590 ps | met in the top's sign-off and in the hand-off model |
| Die area (outline at RTL freeze) | lane 7,805 um2, top 100,135 um2 | lane 7,804.6 um2, top 100,134.3 um2 |
| Utilization | lane 54%, top 52% | lane 52.81%, top 50.65% over the L |
| Channels between lanes | at most 12 um | 10.368 um |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | lane M2-M6, top M2-M7 signals, M7-M9 power at the top; the 1.3 change on M1-M4 |
| SLVT share | at most 28% | lane 0.38%, top 0.61%, block 0.44% |
| Static IR drop at 1.25 x peak | 3% per rail | both levels added: 12.85 mV worst (1.84% of 0.70 V), an estimate |
| Power at the peak workload (TT) | - | 84.1 mW for the block, of which 15.26 mW per lane, an estimate |
| Latency without backpressure | at most 15 cycles | 14, the largest over the bench runs; records that output saturation delayed are decided per record ([Verification](doc/verification.rst)) |
| Throughput, peak workload | at least 1.99 records per cycle | 2.00 |
| Synthesized cells | lane 18,400, top 24,000 | lane 9,265, top 11,550 (patched RTL; 1.2: 9,205 and 11,552) |
| Memory BIST on the final netlists | every macro passes, every fault found | ten macros pass; each planted fault raises its own flag only ([results](doc/bist_results.rst)) |

The aims of releases 1.2 and 1.3 are given in the following table, against release 1.1
([run 15](runs/15_clean_signoff_1_1.rst)) where it has the figure.

| Aim | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Spare gates, about 1% of placed cells (lane / top) | - | 135 (1.22%) / 180 (1.08%) | 10 and 0 used |
| Spare flops, at least 8 a level (lane / top) | - | 15 / 20 | 1 and 0 used |
| Register reach to a spare group, about 15 / 25 um | - | 14.42 / 23.21 um | as 1.2 |
| Setup at SS, at least 59 ps (lane / top / flat) | 88.3 / 86.6 / 75.1 ps | 144.5 / 120.8 / 104.6 ps | 143.7 / 120.0 / 104.6 ps |
| Hold at FF (lane / top / flat); 1.3 no lower than 1.2 less 2 ps | 12.7 / 10.4 / 8.6 ps | 13.7 / 8.6 / 13.7 ps | 13.7 / 8.7 / 13.7 ps |
| Logic power of the block at the peak workload | 17.30 mW | 17.68 mW | 17.69 mW |
| Utilization windows, lane 52-54%, top 50-52% | 52.73% / 50.59% | 52.81% / 50.65% | as 1.2 |
| Abstracts | same as 1.0 | same pins and obstructions as 1.1 | lane same as 1.2 |
| Change kept to metal | - | - | 0 cells added, removed, resized or moved; lane 35, top 5 nets rerouted |

SRAM timing and power rest on the typical views and power figures of the specification, so the
SRAM paths, the power and the IR drop are estimates.

## Hand-off

`make handoff` builds the views of both levels of release 1.2 from their final routed databases
into `build/handoff/vac_lane` and `build/handoff/vac_top`, and reads each one back with the tool
that consumes it: GDS (the top merged with the lanes), LEF abstract, Liberty at SS, TT and FF,
the routed netlist, SPEF and the SDC of each mode. `make hash-off-handoff` does the same for
release 1.3 into `build/handoff_hash_off`. The two releases differ only in the masks of M1 to
M4 and V1 to V3. The [Integration Notes](doc/integration.rst) list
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
- The top's 531 hold cells on flip-flop data inputs, nearly all on the ingress beat registers,
  are the largest class left (623 at the top, 3 in a lane, in run 18). Their hold from the input
  ports counts from the early clock of the reference register against their own late clock,
  with no common path credited. Clocking them a tree level early halved these cells but spread
  the clock arrivals to 62.8 ps, over the own checks' 58.8 ps, so it is not done
  ([run 14](runs/14_hold_at_cause.rst)).
- The top's hold at FF is +8.6 ps in release 1.2 and +8.7 ps in 1.3, lower than 1.1's +10.4 ps,
  on the scan input of lane 0 timed against the lane's model. Flat hold is +13.7 ps.
- The flavour swap after routing is left out from release 1.2, because its 4.5 uW of the lane
  cost 115 ps of setup slack that a metal-only change needs. The block's logic power is
  0.38 mW (2.2%) above release 1.1's, and the shares of the swap, the spare cells and their
  clock sinks in it were not separated ([run 18](runs/18_clean_signoff_1_2_1_3.rst)).
- The equivalence checker of the flow did not decide the changed lane of release 1.3 against the
  patched RTL (exit 2); the sign-off's own `equiv` and `rtl` checks prove both changed levels
  ([tools/](tools/README.rst)).
- The sign-off command takes at most twelve bench runs, and release 1.2 has twelve, so the
  hash-off runs are appended to `config_order` and `random` rather than standing alone. The
  hand-made faults and further mutant draws of the change were run on the patch's first form,
  which loaded hash off at the start of a configuration entry, and not repeated on the form that
  loads it one edge later ([Verification](doc/verification.rst), section 8).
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

`make signoff THREADS=8` rebuilds both levels of release 1.2 from RTL to GDS, runs each level's
whole sign-off (recording its figures in `runs/signoff.csv`), makes the hash-off change of
release 1.3 on the two routed databases (`make hash-off`, which first checks their sha256
against release 1.2's, recorded at 8 threads), signs off the changed configurations, and then
runs the project's own checks on both releases (`make own-checks`, `make hash-off-checks`),
which the [Own Checks](doc/checks.rst) document describes. `make handoff` and
`make hash-off-handoff` then build the hand-off views of each release, `make power-maps
POWER_RUN=NN` the bump and IR maps and grid tables, and `make bist-doc` the BIST results
document. A whole run of `make signoff` takes about 75 minutes on 8 threads.

The hash-off change of release 1.3 is kept as patches in `eco/`, so the tree still builds the
frozen design. Its layout is a table of connections for each level (`eco/vac_lane_hash_off.tsv`,
`eco/vac_top_hash_off.tsv`) that the ECO route stage (`flow/eco.mk`) applies to spare cells,
routing only the changed nets on M2 to M4 while every other net is held as it is. `make eco-source` applies them to a copy in `build/eco/src`, `make eco-bench`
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
| `flow/` | floorplan, grid, placement, spare cells, scan, clock tree, routing, ECO route, view and hand-off scripts |
| `scripts/` | bench runners, own checks, bump and IR maps, cell accounting, GDS merge |
| `eco/` | the hash-off change: RTL, model and bench patches, design files, connection tables |
| `signoff/` | sign-off configurations of both levels and of the hash-off change, and the locked limits |
| `doc/` | specification, interface, design review, constraints, floorplan, verification, checks, integration, BIST results |
| `runs/` | table and records of the implementation runs |
