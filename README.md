# Abancay-VAC

Abancay-VAC is the four-lane vertex attribute compressor of the tiler's parameter path. It takes
captured vertex records (four FP32 attributes each) two per cycle on a 256-bit valid/ready
stream, steers them by stream ID to four identical lanes, and turns each record into a
literal, exact-match or near-match token against a hash-found candidate and the lane's previous
record. A packer merges the tokens into 256-bit beats for the parameter-buffer writer through a
double-buffered staging store. The block is implemented in ASAP7 at 850 MHz (1.176 ns) at SS,
0.63 V, 100 C, as a lane partition (`vac_lane`, hardened once and placed four times) inside an
L-shaped top (`vac_top`).

![Placed top: lanes 0 and 1 north-west, lanes 2 and 3 against the notch, staging banks south](doc/images/vac_top.png)

The picture is the placed top (`make doc/images/vac_top.png`), with the notch of the neighbouring
block in the north-east quarter.

## Status

The figures below come from commit `8564a31` and the runs recorded in [runs/](runs/index.rst).

- **Closed:** the specification, reference model, RTL and testbench; the lane from RTL to GDS,
  whose whole sign-off gives SIGNOFF PASS in every mode at SS, TT and FF (run 04b).
- **Open:** the top after placement (clock tree, routing, GDS merge with the lanes, whole
  sign-off, bump-fed IR drop); the project's own scan-shift, four-state, flat-timing and
  IR-map scripts; coverage in CI. The design is not signed off until the top passes.

The targets of the specification against the measured figures are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.176 ns | lane setup slack +190.3 ps; top placed +94.1 ps (ideal clocks) | 04b, 03b |
| Hold at FF | 8 ps uncertainty | lane +7.1 ps after it | 04b |
| Scan shift | 10 ns | lane setup slack +4.64 ns | 04b |
| Port budgets at the top | input 530 ps, output 590 ps | top placed, routed timing open | 03b |
| Utilization | lane 54%, top 52% | lane 53.6% routed; top 51.7% placed | 04b, 03b |
| Channels between lanes | at most 12 um | 10.368 um | floorplan |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | lane routed on M2-M6; top open | 04b |
| SLVT share | at most 28% | lane 0.1%, top 0.6% (placed) | 02, 03b |
| Static IR drop at 1.25 x peak | 3% per rail (0.5% lane + 1.9% top at peak) | lane 0.35% at peak; top open | 04b |
| Latency without backpressure | at most 15 cycles | 14 (largest over all bench runs) | bench |
| Throughput, peak workload | at least 1.99 records per cycle | 2.00 | bench |
| Synthesized cells | lane 44,000, top 24,000 | lane 9,216, top 11,566 | 01, 04b |
| Lane SRAM BIST on the final netlist | passes | passes (gate simulation of both BIST runs) | 04b |

The lane is far below the 22,000-instance estimate even at the largest token FIFO depth (run 01);
no logic was added to reach it.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's own test, the unit benches, the testbench in Verilator, the sign-off
command's `lock`, `design`, `bench` and `mutants` checks at both levels, the lane through
placement with its stage checks, equivalence of its placed netlist to the RTL, its floorplan
check and early sign-off, and the top through placement against an abstract of the placed lane
with its floorplan check and early sign-off.

`make lane-signoff` rebuilds the lane from RTL to GDS and views and runs its whole sign-off.
The tools are named in one place, [tools/](tools/README.rst): synthesis, the router, the
simulator and the equivalence checker, with their versions. The project also needs the installed
`signoff` command, which is its sign-off, OpenROAD, OpenSTA, Verilator and KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sram/` | simulation models of the three SRAM macros |
| `tb/`, `tests/` | testbench and port monitors, unit benches, model test and cases |
| `model/` | Python reference model and case generator |
| `constraints/` | SDC of each level for `func`, `scan_shift` and `mbist` |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing and view scripts |
| `scripts/` | bench runners, floorplan check, bump map, GDS merge |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, constraints, floorplan, verification |
| `runs/` | table and records of the implementation runs |
