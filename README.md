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

The picture is the routed top (`make doc/images/vac_top.png README_DEF=build/vac_top/final.def`),
with the notch of the neighbouring block in the north-east quarter.

## Status

The RTL is frozen at commit `42ba299` (run 07). Later RTL changes need a reason from a report,
a review or a failing test.

The figures below come from the design at commit `339285e` and the runs recorded in
[runs/](runs/index.rst) (runs 06a and 06b unless another is named).

- **Closed:** the specification, reference model, RTL, testbench and the project's own checks;
  the lane from RTL to GDS and views, whose whole sign-off gives SIGNOFF PASS in every mode at
  SS, TT and FF; the top from RTL to a merged GDS, with 28 of its 29 judged checks passing,
  levels included; flat timing across the hierarchy in every mode.
- **Open:** the top's sign-off is SIGNOFF OPEN, so the design is **not signed off**. Two items
  stand in [signoff/pending](signoff/pending): a DRC rule (M4.W.3) whose 604 markers all lie on
  the lanes' SRAM pins that the kit ships without layout, which the sign-off command cannot see
  as black boxes inside the lane's GDS (a `tool:` row; `make check-drc-blackbox` stands in), and
  the top's utilization of 52.03% over the L against 52%.

The targets of the specification against the measured figures are given in the following table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.176 ns | setup slack: lane +202.6 ps, top +118.6 ps, flat +101.2 ps | 06 |
| Hold at FF | 8 ps uncertainty | lane +7.5 ps, top +9.8 ps, flat +8.3 ps after it | 06 |
| Scan shift | 10 ns | met at both levels; every chain shifts in simulation | 06 |
| Port budgets at the top | input 530 ps, output 590 ps | met in the top's sign-off | 06b |
| Utilization | lane 54%, top 52% | lane 53.8%, top 52.03% (open) | 06 |
| Channels between lanes | at most 12 um | 10.368 um | 06b |
| Layers | lane M1-M6, top M1-M7, M8/M9 power | lane M2-M6, top M2-M7 signals, M7-M9 power at the top | 06 |
| SLVT share | at most 28% | lane 0.8%, top 5.2%, block 2.4% | 06 |
| Static IR drop at 1.25 x peak | 3% per rail | both levels added: 12.3 mV worst (1.75% of 0.70 V) | 06 |
| Latency without backpressure | at most 15 cycles | 14 (largest over all bench runs) | bench |
| Throughput, peak workload | at least 1.99 records per cycle | 2.00 | bench |
| Synthesized cells | lane 44,000, top 24,000 | lane 9,205, top 11,556 | 06 |
| BIST on the final netlists | passes | passes at both levels (gate simulation) | 06 |

The lane is far below the 22,000-instance estimate even at the largest token FIFO depth (run 01);
no logic was added to reach it.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the model's own test, the unit benches, the testbench in Verilator, the sign-off
command's `lock`, `design`, `bench`, `coverage` and `mutants` checks at both levels, the lane through
placement with its stage checks, equivalence of its placed netlist to the RTL, its floorplan
check and early sign-off, and the top through placement against an abstract of the placed lane
with its floorplan check and early sign-off.

`make signoff` rebuilds both levels from RTL to GDS, runs each level's whole sign-off and then
the project's own checks (`make own-checks`): scan shift through every chain, a four-state run
after reset, routed targets, the IR drop of both levels at 1.25 times peak with a map, and flat
timing.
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
