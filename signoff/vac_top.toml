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
sdc  = ["constraints/vac_top.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/vac_top.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vac_top.mbist.sdc"]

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
  ["M9",  36.080,  25.870], ["M9",  36.080,  31.870], ["M9",  36.080,  37.870],
  ["M9",  30.080,  25.870], ["M9",  30.080,  31.870], ["M9",  30.080,  37.870],
  ["M9", 138.080,  25.870], ["M9", 138.080,  31.870], ["M9", 138.080,  37.870],
  ["M9", 132.080,  25.870], ["M9", 132.080,  31.870], ["M9", 132.080,  37.870],
  ["M9", 126.080,  25.870], ["M9", 126.080,  31.870], ["M9", 126.080,  37.870],
  ["M9", 234.080,  25.870], ["M9", 234.080,  31.870], ["M9", 234.080,  37.870],
  ["M9", 228.080,  25.870], ["M9", 228.080,  31.870], ["M9", 228.080,  37.870],
  ["M9",  84.080,  75.870], ["M9",  84.080,  81.870], ["M9",  84.080,  87.870],
  ["M9",  78.080,  75.870], ["M9",  78.080,  81.870], ["M9",  78.080,  87.870],
  ["M9", 186.080,  75.870], ["M9", 186.080,  81.870], ["M9", 186.080,  87.870],
  ["M9", 180.080,  75.870], ["M9", 180.080,  81.870], ["M9", 180.080,  87.870],
  ["M9", 288.080,  75.870], ["M9", 288.080,  81.870], ["M9", 288.080,  87.870],
  ["M9", 282.080,  75.870], ["M9", 282.080,  81.870], ["M9", 282.080,  87.870],
  ["M9", 276.080,  75.870], ["M9", 276.080,  81.870], ["M9", 276.080,  87.870],
  ["M9",  36.080, 125.870], ["M9",  36.080, 131.870], ["M9",  36.080, 137.870],
  ["M9",  30.080, 125.870], ["M9",  30.080, 131.870], ["M9",  30.080, 137.870],
  ["M9", 138.080, 125.870], ["M9", 138.080, 131.870], ["M9", 138.080, 137.870],
  ["M9", 132.080, 125.870], ["M9", 132.080, 131.870], ["M9", 132.080, 137.870],
  ["M9", 126.080, 125.870], ["M9", 126.080, 131.870], ["M9", 126.080, 137.870],
  ["M9", 234.080, 125.870], ["M9", 234.080, 131.870], ["M9", 234.080, 137.870],
  ["M9", 228.080, 125.870], ["M9", 228.080, 131.870], ["M9", 228.080, 137.870],
  ["M9",  84.080, 175.870], ["M9",  84.080, 181.870], ["M9",  84.080, 187.870],
  ["M9",  78.080, 175.870], ["M9",  78.080, 181.870], ["M9",  78.080, 187.870],
  ["M9",  36.080, 225.870], ["M9",  36.080, 231.870], ["M9",  36.080, 237.870],
  ["M9",  30.080, 225.870], ["M9",  30.080, 231.870], ["M9",  30.080, 237.870],
  ["M9", 138.080, 225.870], ["M9", 138.080, 231.870], ["M9", 138.080, 237.870],
  ["M9", 132.080, 225.870], ["M9", 132.080, 231.870], ["M9", 132.080, 237.870],
  ["M9", 126.080, 225.870], ["M9", 126.080, 231.870], ["M9", 126.080, 237.870],
  ["M9",  84.080, 275.870], ["M9",  84.080, 281.870], ["M9",  84.080, 287.870],
  ["M9",  78.080, 275.870], ["M9",  78.080, 281.870], ["M9",  78.080, 287.870],
]
sources.VSS = [
  ["M9",  87.080,  25.870], ["M9",  87.080,  31.870], ["M9",  87.080,  37.870],
  ["M9",  81.080,  25.870], ["M9",  81.080,  31.870], ["M9",  81.080,  37.870],
  ["M9",  75.080,  25.870], ["M9",  75.080,  31.870], ["M9",  75.080,  37.870],
  ["M9", 183.080,  25.870], ["M9", 183.080,  31.870], ["M9", 183.080,  37.870],
  ["M9", 177.080,  25.870], ["M9", 177.080,  31.870], ["M9", 177.080,  37.870],
  ["M9", 285.080,  25.870], ["M9", 285.080,  31.870], ["M9", 285.080,  37.870],
  ["M9", 279.080,  25.870], ["M9", 279.080,  31.870], ["M9", 279.080,  37.870],
  ["M9",  33.080,  75.870], ["M9",  33.080,  81.870], ["M9",  33.080,  87.870],
  ["M9",  27.080,  75.870], ["M9",  27.080,  81.870], ["M9",  27.080,  87.870],
  ["M9", 135.080,  75.870], ["M9", 135.080,  81.870], ["M9", 135.080,  87.870],
  ["M9", 129.080,  75.870], ["M9", 129.080,  81.870], ["M9", 129.080,  87.870],
  ["M9", 237.080,  75.870], ["M9", 237.080,  81.870], ["M9", 237.080,  87.870],
  ["M9", 231.080,  75.870], ["M9", 231.080,  81.870], ["M9", 231.080,  87.870],
  ["M9", 225.080,  75.870], ["M9", 225.080,  81.870], ["M9", 225.080,  87.870],
  ["M9",  87.080, 125.870], ["M9",  87.080, 131.870], ["M9",  87.080, 137.870],
  ["M9",  81.080, 125.870], ["M9",  81.080, 131.870], ["M9",  81.080, 137.870],
  ["M9",  75.080, 125.870], ["M9",  75.080, 131.870], ["M9",  75.080, 137.870],
  ["M9", 183.080, 125.870], ["M9", 183.080, 131.870], ["M9", 183.080, 137.870],
  ["M9", 177.080, 125.870], ["M9", 177.080, 131.870], ["M9", 177.080, 137.870],
  ["M9", 285.080, 125.870], ["M9", 285.080, 131.870], ["M9", 285.080, 137.870],
  ["M9", 279.080, 125.870], ["M9", 279.080, 131.870], ["M9", 279.080, 137.870],
  ["M9",  33.080, 175.870], ["M9",  33.080, 181.870], ["M9",  33.080, 187.870],
  ["M9",  27.080, 175.870], ["M9",  27.080, 181.870], ["M9",  27.080, 187.870],
  ["M9", 135.080, 175.870], ["M9", 135.080, 181.870], ["M9", 135.080, 187.870],
  ["M9", 129.080, 175.870], ["M9", 129.080, 181.870], ["M9", 129.080, 187.870],
  ["M9",  87.080, 225.870], ["M9",  87.080, 231.870], ["M9",  87.080, 237.870],
  ["M9",  81.080, 225.870], ["M9",  81.080, 231.870], ["M9",  81.080, 237.870],
  ["M9",  75.080, 225.870], ["M9",  75.080, 231.870], ["M9",  75.080, 237.870],
  ["M9",  33.080, 275.870], ["M9",  33.080, 281.870], ["M9",  33.080, 287.870],
  ["M9",  27.080, 275.870], ["M9",  27.080, 281.870], ["M9",  27.080, 287.870],
  ["M9", 135.080, 275.870], ["M9", 135.080, 281.870], ["M9", 135.080, 287.870],
  ["M9", 129.080, 275.870], ["M9", 129.080, 281.870], ["M9", 129.080, 287.870],
]
