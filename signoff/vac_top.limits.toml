# vac_top: the L-shaped top with four lanes
kind = "block"
kit = "asap7"
cells = 24000                      # twice the 12,000-instance estimate of the top's own logic

[[corner]]
name = "SS"
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
size_ratio = 1.0                   # the cells figure above is the ceiling itself
ir_drop_pct = 1.9                  # top share of 2.4% at peak power (3% at 1.25 times peak)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.000                  # 1 GHz grade from release 2.0 (850 MHz, 1.176 ns, up to release 1.3)
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]           # the capture block's own output path, unchanged by this grade
output_ns = [0.0, 0.590]          # the wire across the tiler and the writer's input
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_records_per_cycle"        # from the sustained workload run
min = 1.99

[[goal]]
figure = "bench_max_latency_max_cycles"   # largest over every run with out_ready high
max = 15

[[goal]]
figure = "die_area_um2"                   # L bounding box fixed at RTL freeze: 316.44 um square at 52%
max = 100135
