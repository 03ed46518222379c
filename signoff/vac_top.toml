# ==============================================================================
# vac_top.toml : sign-off of the L-shaped top with four lanes
# ==============================================================================

include = "signoff/vac_top.limits.toml"
design  = "design.json"

# The routed lane's views; -D lane_views=FOLDER points at another abstract.
[vars]
lane_views = "build/vac_lane/views"

[files]
synth = "build/vac_top/synth/synth.v"
def   = "build/vac_top/final.def"
gds   = "build/vac_top/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

# The lane's SRAMs are named here too, because the top's RTL holds them.
[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

[[macro]]
name = "vac_lane"
lef  = "$lane_views/vac_lane.lef"
gds  = "$lane_views/vac_lane.gds"
lib  = { SS = "$lane_views/vac_lane_SS.lib", TT = "$lane_views/vac_lane_TT.lib", FF = "$lane_views/vac_lane_FF.lib" }

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vac_top.func.sdc", "constraints/vac_top.drivers.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/vac_top.scan_shift.sdc", "constraints/vac_top.drivers.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vac_top.mbist.sdc", "constraints/vac_top.drivers.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and the top's chains 8 and 9 are added by the placement flow"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The feed points are written by scripts/bump_map.py (make top-bumps) from the
# floorplan, and must be copied here again whenever the outline or the M9
# straps move.
[power]
mode     = "func"
workload = "test=workload"
# 27 bumps; feed points on every M9 strap of the bump's net under its pad,
# at the pad's centre line and 6 um to either side
sources.VDD = [
  ["M9",  36.080,  26.950], ["M9",  36.080,  32.950], ["M9",  36.080,  38.950],
  ["M9",  30.080,  26.950], ["M9",  30.080,  32.950], ["M9",  30.080,  38.950],
  ["M9", 138.080,  26.950], ["M9", 138.080,  32.950], ["M9", 138.080,  38.950],
  ["M9", 132.080,  26.950], ["M9", 132.080,  32.950], ["M9", 132.080,  38.950],
  ["M9", 126.080,  26.950], ["M9", 126.080,  32.950], ["M9", 126.080,  38.950],
  ["M9", 234.080,  26.950], ["M9", 234.080,  32.950], ["M9", 234.080,  38.950],
  ["M9", 228.080,  26.950], ["M9", 228.080,  32.950], ["M9", 228.080,  38.950],
  ["M9",  84.080,  76.950], ["M9",  84.080,  82.950], ["M9",  84.080,  88.950],
  ["M9",  78.080,  76.950], ["M9",  78.080,  82.950], ["M9",  78.080,  88.950],
  ["M9", 186.080,  76.950], ["M9", 186.080,  82.950], ["M9", 186.080,  88.950],
  ["M9", 180.080,  76.950], ["M9", 180.080,  82.950], ["M9", 180.080,  88.950],
  ["M9", 288.080,  76.950], ["M9", 288.080,  82.950], ["M9", 288.080,  88.950],
  ["M9", 282.080,  76.950], ["M9", 282.080,  82.950], ["M9", 282.080,  88.950],
  ["M9", 276.080,  76.950], ["M9", 276.080,  82.950], ["M9", 276.080,  88.950],
  ["M9",  36.080, 126.950], ["M9",  36.080, 132.950], ["M9",  36.080, 138.950],
  ["M9",  30.080, 126.950], ["M9",  30.080, 132.950], ["M9",  30.080, 138.950],
  ["M9", 138.080, 126.950], ["M9", 138.080, 132.950], ["M9", 138.080, 138.950],
  ["M9", 132.080, 126.950], ["M9", 132.080, 132.950], ["M9", 132.080, 138.950],
  ["M9", 126.080, 126.950], ["M9", 126.080, 132.950], ["M9", 126.080, 138.950],
  ["M9", 234.080, 126.950], ["M9", 234.080, 132.950], ["M9", 234.080, 138.950],
  ["M9", 228.080, 126.950], ["M9", 228.080, 132.950], ["M9", 228.080, 138.950],
  ["M9",  84.080, 176.950], ["M9",  84.080, 182.950], ["M9",  84.080, 188.950],
  ["M9",  78.080, 176.950], ["M9",  78.080, 182.950], ["M9",  78.080, 188.950],
  ["M9",  36.080, 226.950], ["M9",  36.080, 232.950], ["M9",  36.080, 238.950],
  ["M9",  30.080, 226.950], ["M9",  30.080, 232.950], ["M9",  30.080, 238.950],
  ["M9", 138.080, 226.950], ["M9", 138.080, 232.950], ["M9", 138.080, 238.950],
  ["M9", 132.080, 226.950], ["M9", 132.080, 232.950], ["M9", 132.080, 238.950],
  ["M9", 126.080, 226.950], ["M9", 126.080, 232.950], ["M9", 126.080, 238.950],
  ["M9",  84.080, 276.950], ["M9",  84.080, 282.950], ["M9",  84.080, 288.950],
  ["M9",  78.080, 276.950], ["M9",  78.080, 282.950], ["M9",  78.080, 288.950],
]
sources.VSS = [
  ["M9",  87.080,  26.950], ["M9",  87.080,  32.950], ["M9",  87.080,  38.950],
  ["M9",  81.080,  26.950], ["M9",  81.080,  32.950], ["M9",  81.080,  38.950],
  ["M9", 189.080,  26.950], ["M9", 189.080,  32.950], ["M9", 189.080,  38.950],
  ["M9", 183.080,  26.950], ["M9", 183.080,  32.950], ["M9", 183.080,  38.950],
  ["M9", 177.080,  26.950], ["M9", 177.080,  32.950], ["M9", 177.080,  38.950],
  ["M9", 285.080,  26.950], ["M9", 285.080,  32.950], ["M9", 285.080,  38.950],
  ["M9", 279.080,  26.950], ["M9", 279.080,  32.950], ["M9", 279.080,  38.950],
  ["M9",  39.080,  76.950], ["M9",  39.080,  82.950], ["M9",  39.080,  88.950],
  ["M9",  33.080,  76.950], ["M9",  33.080,  82.950], ["M9",  33.080,  88.950],
  ["M9",  27.080,  76.950], ["M9",  27.080,  82.950], ["M9",  27.080,  88.950],
  ["M9", 135.080,  76.950], ["M9", 135.080,  82.950], ["M9", 135.080,  88.950],
  ["M9", 129.080,  76.950], ["M9", 129.080,  82.950], ["M9", 129.080,  88.950],
  ["M9", 237.080,  76.950], ["M9", 237.080,  82.950], ["M9", 237.080,  88.950],
  ["M9", 231.080,  76.950], ["M9", 231.080,  82.950], ["M9", 231.080,  88.950],
  ["M9",  87.080, 126.950], ["M9",  87.080, 132.950], ["M9",  87.080, 138.950],
  ["M9",  81.080, 126.950], ["M9",  81.080, 132.950], ["M9",  81.080, 138.950],
  ["M9", 189.080, 126.950], ["M9", 189.080, 132.950], ["M9", 189.080, 138.950],
  ["M9", 183.080, 126.950], ["M9", 183.080, 132.950], ["M9", 183.080, 138.950],
  ["M9", 177.080, 126.950], ["M9", 177.080, 132.950], ["M9", 177.080, 138.950],
  ["M9", 285.080, 126.950], ["M9", 285.080, 132.950], ["M9", 285.080, 138.950],
  ["M9", 279.080, 126.950], ["M9", 279.080, 132.950], ["M9", 279.080, 138.950],
  ["M9",  39.080, 176.950], ["M9",  39.080, 182.950], ["M9",  39.080, 188.950],
  ["M9",  33.080, 176.950], ["M9",  33.080, 182.950], ["M9",  33.080, 188.950],
  ["M9",  27.080, 176.950], ["M9",  27.080, 182.950], ["M9",  27.080, 188.950],
  ["M9", 135.080, 176.950], ["M9", 135.080, 182.950], ["M9", 135.080, 188.950],
  ["M9", 129.080, 176.950], ["M9", 129.080, 182.950], ["M9", 129.080, 188.950],
  ["M9",  87.080, 226.950], ["M9",  87.080, 232.950], ["M9",  87.080, 238.950],
  ["M9",  81.080, 226.950], ["M9",  81.080, 232.950], ["M9",  81.080, 238.950],
  ["M9",  39.080, 276.950], ["M9",  39.080, 282.950], ["M9",  39.080, 288.950],
  ["M9",  33.080, 276.950], ["M9",  33.080, 282.950], ["M9",  33.080, 288.950],
  ["M9",  27.080, 276.950], ["M9",  27.080, 282.950], ["M9",  27.080, 288.950],
  ["M9", 135.080, 276.950], ["M9", 135.080, 282.950], ["M9", 135.080, 288.950],
  ["M9", 129.080, 276.950], ["M9", 129.080, 282.950], ["M9", 129.080, 288.950],
]
