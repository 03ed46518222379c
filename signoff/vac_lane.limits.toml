# vac_lane: the lane partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 18400                      # twice the 9,200 cells of the first synthesis at depth 12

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
ir_drop_pct = 0.5                  # lane share of 2.4% at peak power (3% at 1.25 times peak)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_256x32 = 2.0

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

[[goal]]
figure = "die_area_um2"                   # outline fixed at RTL freeze: 70.848 x 110.160 um at 54%
max = 7805
