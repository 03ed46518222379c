# Abancay-VAC

Abancay-VAC is the four-lane vertex attribute compressor of the tiler's parameter path. It takes
captured vertex records (four FP32 attributes each) two per cycle on a 256-bit valid/ready
stream, steers them by stream ID to four identical lanes, and turns each record into a
literal, exact-match or near-match token against a hash-found candidate and the lane's previous
record. A packer merges the tokens into 256-bit beats for the parameter-buffer writer through a
double-buffered staging store. The block is implemented in ASAP7 at 1 GHz (1.000 ns) at SS,
0.63 V, 100 C, as a lane partition (`vac_lane`, hardened once and placed four times) inside an
L-shaped top (`vac_top`). Release 2.0, the 1 GHz grade, is a drop-in for release 1.3 at 850 MHz:
same function, outline, pins and ports.

![Routed top: lanes 0 and 1 north-west, lanes 2 and 3 against the notch, staging banks south](doc/images/vac_top.png)

The picture is the routed top of release 1.3 from run 19, with the notch of the neighbouring
block in the north-east quarter. Release 2.0 keeps its outline, pins and macro places.

## Status

The releases are given in the following table. Each is built by `make` from its commit.
Releases 1.0 to 1.3 stand as recorded and take no further change. Timing closed at 1.000 ns also
holds at 1.176 ns, because hold does not depend on the period, so release 2.0 serves the 850 MHz
parts too, and a later metal-only change is made on release 2.0's spare cells.

| Release | Commit | Clock | What it is | Record |
|---|---|---|---|---|
| 1.0 | `fd613b7` | 850 MHz | first signed-off design | [run 11](runs/11_release.rst) |
| 1.1 | `a7f0568` | 850 MHz | hold cells cut at their causes, flavour swap after routing | [run 16](runs/16_release_1_1.rst) |
| 1.2 | `95505a8` | 850 MHz | spare cells in the base layers | [run 20](runs/20_release_1_2.rst) |
| 1.3 | `95505a8` | 850 MHz | hash off (configuration bit 9) as a metal-only change on 1.2's spares | [run 21](runs/21_release_1_3.rst) |
| 2.0 | HEAD, in progress | 1 GHz | the 1 GHz grade, new base layers with hash off in the source | [run 22](runs/22_first_pass_1ghz.rst) |

Release 2.0 at HEAD:

- **Closed:** the locked limits of release 2.0 and release 1.3's testbench are in the tree, hash
  off stands in the RTL, the model and the cases, and the patches, hash-off configurations and
  their targets are gone. The bench, coverage and mutant checks of sign-off pass at both levels
  on the merged RTL at 1.000 ns, and the placed lane is proved equal to it.
- **Open:** release 2.0 is not signed off yet. Run 22 builds both levels at 1.000 ns and reads
  the setup slack at SS above the 50 ps floor at each level and flat, and the lane's static
  drop within its 0.5% share, but no single clean `make signoff` of one commit has passed
  every level and own check, and the hand-off, drop maps and BIST results of release 2.0 are
  not built. Where a target is not met it stands in `signoff/pending`.

The targets of the specification at 1 GHz against the figures measured so far are given in the
following table. Each figure names its run.

| Target | Limit | Measured |
|---|---|---|
| Core clock at SS | 1.000 ns, setup slack at least 50 ps | run 22: lane +87.8 ps, top +75.4 ps (sign-off timing); flat +77.9 ps |
| Hold at FF | 8 ps uncertainty, flow margins 12 ps (lane) and 16 ps (top) | run 22: lane +13.2 ps, top +12.8 ps |
| Scan shift | 10 ns | run 22: met at both levels |
| Port budgets at the top | input 530 ps, output 590 ps | run 22: met in the top's sign-off timing |
| Die area (outline at RTL freeze) | lane 7,805 um2, top 100,135 um2 | lane 7,804.6 um2, top 100,134.3 um2 (release 1.3's outline) |
| Static IR drop | lane 0.5%, top 1.9% at peak; 3% at 1.25 x peak for both | run 22: lane 0.449% at peak |
| Latency without backpressure | at most 15 cycles | 14 over the bench runs at 1.000 ns; no RTL change of release 2.0 adds a cycle |
| Throughput, peak workload | at least 1.99 records per cycle | 2.00 at 1.000 ns |
| Synthesized cells | lane 18,400, top 24,000 | lane 9,231, top 11,618 |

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
[BIST results on the final netlists](doc/bist_results.rst). These documents and pictures are
release 1.3's until release 2.0's hand-off replaces them.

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
- The top's hold cells on the ingress beat registers remain the largest class. Their hold from
  the input ports counts from the early clock of the reference register against their own late
  clock, with no common path credited ([run 14](runs/14_hold_at_cause.rst)).
- The skew (50 ps) and insertion-delay (333 ps) limits of the own checks are the project's
  choice, 5% and a third of the period; the specification gives none.
- The DRC deck of the sign-off runs on the windows that the command draws, not on the whole die.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's own test, the power scripts' own test, the unit benches, the testbench in
Verilator, the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at
both levels, the lane through placement with its stage checks, equivalence of its placed netlist
to the RTL, its floorplan check and early sign-off, and the top through placement against an
abstract of the placed lane with its floorplan check and early sign-off.

`make signoff THREADS=8` rebuilds both levels from RTL to GDS, runs each level's whole sign-off
(recording its figures in `runs/signoff.csv`), and then runs the project's own checks
(`make own-checks`), which the [Own Checks](doc/checks.rst) document describes. `make handoff`
then builds the hand-off views, `make power-maps POWER_RUN=NN` the bump and IR maps and grid
tables, and `make bist-doc` the BIST results document.

A later metal-only change is made by the ECO route stage (`flow/eco.mk`), which rewires spare
cells by an edit script and routes only the changed nets while every other net is held as it is.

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
| `scripts/` | bench runners, own checks, bump and IR maps, cell accounting, GDS merge |
| `signoff/` | sign-off configurations of both levels, and the locked limits |
| `doc/` | specification, interface, design review, constraints, floorplan, verification, checks, integration, BIST results |
| `runs/` | table and records of the implementation runs |
