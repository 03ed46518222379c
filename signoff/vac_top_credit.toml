# ==============================================================================
# vac_top_credit.toml : sign-off of the top with the changed lane
# ==============================================================================

include = "signoff/vac_top.limits.toml"
design  = "build/eco/src/vac_top.json"

# ------------------------------------------------------------------------------
# Layout of the change, on the release 2.0 base
# ------------------------------------------------------------------------------
# The changed lane's views lie apart from every folder of the base build.
[vars]
lane_views = "build/eco/vac_lane/views"

[files]
synth = "build/eco/vac_top/synth/synth.v"
def   = "build/eco/vac_top/final.def"
gds   = "build/eco/vac_top/final.gds"

# The top's own layout is release 2.0's, byte for byte, which make checks by
# the sha256 of its DEF. Only the lanes inside it change, and their GDS and
# views come from the changed lane. There is no [frozen] table, because
# sign-off refuses a start that is the final layout itself.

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
report = "build/signoff/vac_lane_credit/report.json"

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

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate branch to another; they feed scan inputs alone"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The feed points are written by scripts/bump_map.py (make top-bumps) from the
# floorplan, and must be copied here again whenever the outline or the M9
# straps move.
[power]
mode     = "func"
workload = "test=workload"
# 33 bumps; feed points on every M9 strap of the bump's net under its pad,
# at the pad's centre line and 6 um to either side
sources.VDD = [
  ["M9",  12.080,   8.220], ["M9",  12.080,  14.220], ["M9",   6.080,   8.220],
  ["M9",   6.080,  14.220], ["M9", 114.080,   8.220], ["M9", 114.080,  14.220],
  ["M9", 108.080,   8.220], ["M9", 108.080,  14.220], ["M9", 102.080,   8.220],
  ["M9", 102.080,  14.220], ["M9", 210.080,   8.220], ["M9", 210.080,  14.220],
  ["M9", 204.080,   8.220], ["M9", 204.080,  14.220], ["M9", 312.080,   8.220],
  ["M9", 312.080,  14.220], ["M9", 306.080,   8.220], ["M9", 306.080,  14.220],
  ["M9",  60.080,  52.220], ["M9",  60.080,  58.220], ["M9",  60.080,  64.220],
  ["M9",  54.080,  52.220], ["M9",  54.080,  58.220], ["M9",  54.080,  64.220],
  ["M9", 162.080,  52.220], ["M9", 162.080,  58.220], ["M9", 162.080,  64.220],
  ["M9", 156.080,  52.220], ["M9", 156.080,  58.220], ["M9", 156.080,  64.220],
  ["M9", 264.080,  52.220], ["M9", 264.080,  58.220], ["M9", 264.080,  64.220],
  ["M9", 258.080,  52.220], ["M9", 258.080,  58.220], ["M9", 258.080,  64.220],
  ["M9", 252.080,  52.220], ["M9", 252.080,  58.220], ["M9", 252.080,  64.220],
  ["M9",  12.080, 102.220], ["M9",  12.080, 108.220], ["M9",  12.080, 114.220],
  ["M9",   6.080, 102.220], ["M9",   6.080, 108.220], ["M9",   6.080, 114.220],
  ["M9", 114.080, 102.220], ["M9", 114.080, 108.220], ["M9", 114.080, 114.220],
  ["M9", 108.080, 102.220], ["M9", 108.080, 108.220], ["M9", 108.080, 114.220],
  ["M9", 102.080, 102.220], ["M9", 102.080, 108.220], ["M9", 102.080, 114.220],
  ["M9", 210.080, 102.220], ["M9", 210.080, 108.220], ["M9", 210.080, 114.220],
  ["M9", 204.080, 102.220], ["M9", 204.080, 108.220], ["M9", 204.080, 114.220],
  ["M9", 312.080, 102.220], ["M9", 312.080, 108.220], ["M9", 312.080, 114.220],
  ["M9", 306.080, 102.220], ["M9", 306.080, 108.220], ["M9", 306.080, 114.220],
  ["M9",  60.080, 152.220], ["M9",  60.080, 158.220], ["M9",  60.080, 164.220],
  ["M9",  54.080, 152.220], ["M9",  54.080, 158.220], ["M9",  54.080, 164.220],
  ["M9",  12.080, 202.220], ["M9",  12.080, 208.220], ["M9",  12.080, 214.220],
  ["M9",   6.080, 202.220], ["M9",   6.080, 208.220], ["M9",   6.080, 214.220],
  ["M9", 114.080, 202.220], ["M9", 114.080, 208.220], ["M9", 114.080, 214.220],
  ["M9", 108.080, 202.220], ["M9", 108.080, 208.220], ["M9", 108.080, 214.220],
  ["M9", 102.080, 202.220], ["M9", 102.080, 208.220], ["M9", 102.080, 214.220],
  ["M9",  60.080, 252.220], ["M9",  60.080, 258.220], ["M9",  60.080, 264.220],
  ["M9",  54.080, 252.220], ["M9",  54.080, 258.220], ["M9",  54.080, 264.220],
  ["M9",  12.080, 302.220], ["M9",  12.080, 308.220], ["M9",   6.080, 302.220],
  ["M9",   6.080, 308.220], ["M9", 114.080, 302.220], ["M9", 114.080, 308.220],
  ["M9", 108.080, 302.220], ["M9", 108.080, 308.220], ["M9", 102.080, 302.220],
  ["M9", 102.080, 308.220],
]
sources.VSS = [
  ["M9",  63.080,   2.220], ["M9",  63.080,   8.220], ["M9",  63.080,  14.220],
  ["M9",  57.080,   2.220], ["M9",  57.080,   8.220], ["M9",  57.080,  14.220],
  ["M9", 165.080,   2.220], ["M9", 165.080,   8.220], ["M9", 165.080,  14.220],
  ["M9", 159.080,   2.220], ["M9", 159.080,   8.220], ["M9", 159.080,  14.220],
  ["M9", 153.080,   2.220], ["M9", 153.080,   8.220], ["M9", 153.080,  14.220],
  ["M9", 261.080,   2.220], ["M9", 261.080,   8.220], ["M9", 261.080,  14.220],
  ["M9", 255.080,   2.220], ["M9", 255.080,   8.220], ["M9", 255.080,  14.220],
  ["M9",  15.080,  52.220], ["M9",  15.080,  58.220], ["M9",  15.080,  64.220],
  ["M9",   9.080,  52.220], ["M9",   9.080,  58.220], ["M9",   9.080,  64.220],
  ["M9",   3.080,  52.220], ["M9",   3.080,  58.220], ["M9",   3.080,  64.220],
  ["M9", 111.080,  52.220], ["M9", 111.080,  58.220], ["M9", 111.080,  64.220],
  ["M9", 105.080,  52.220], ["M9", 105.080,  58.220], ["M9", 105.080,  64.220],
  ["M9", 213.080,  52.220], ["M9", 213.080,  58.220], ["M9", 213.080,  64.220],
  ["M9", 207.080,  52.220], ["M9", 207.080,  58.220], ["M9", 207.080,  64.220],
  ["M9", 315.080,  52.220], ["M9", 315.080,  58.220], ["M9", 315.080,  64.220],
  ["M9", 309.080,  52.220], ["M9", 309.080,  58.220], ["M9", 309.080,  64.220],
  ["M9", 303.080,  52.220], ["M9", 303.080,  58.220], ["M9", 303.080,  64.220],
  ["M9",  63.080, 102.220], ["M9",  63.080, 108.220], ["M9",  63.080, 114.220],
  ["M9",  57.080, 102.220], ["M9",  57.080, 108.220], ["M9",  57.080, 114.220],
  ["M9", 165.080, 102.220], ["M9", 165.080, 108.220], ["M9", 165.080, 114.220],
  ["M9", 159.080, 102.220], ["M9", 159.080, 108.220], ["M9", 159.080, 114.220],
  ["M9", 153.080, 102.220], ["M9", 153.080, 108.220], ["M9", 153.080, 114.220],
  ["M9", 261.080, 102.220], ["M9", 261.080, 108.220], ["M9", 261.080, 114.220],
  ["M9", 255.080, 102.220], ["M9", 255.080, 108.220], ["M9", 255.080, 114.220],
  ["M9",  15.080, 152.220], ["M9",  15.080, 158.220], ["M9",  15.080, 164.220],
  ["M9",   9.080, 152.220], ["M9",   9.080, 158.220], ["M9",   9.080, 164.220],
  ["M9",   3.080, 152.220], ["M9",   3.080, 158.220], ["M9",   3.080, 164.220],
  ["M9", 111.080, 152.220], ["M9", 111.080, 158.220], ["M9", 111.080, 164.220],
  ["M9", 105.080, 152.220], ["M9", 105.080, 158.220], ["M9", 105.080, 164.220],
  ["M9",  63.080, 202.220], ["M9",  63.080, 208.220], ["M9",  63.080, 214.220],
  ["M9",  57.080, 202.220], ["M9",  57.080, 208.220], ["M9",  57.080, 214.220],
  ["M9",  15.080, 252.220], ["M9",  15.080, 258.220], ["M9",  15.080, 264.220],
  ["M9",   9.080, 252.220], ["M9",   9.080, 258.220], ["M9",   9.080, 264.220],
  ["M9",   3.080, 252.220], ["M9",   3.080, 258.220], ["M9",   3.080, 264.220],
  ["M9", 111.080, 252.220], ["M9", 111.080, 258.220], ["M9", 111.080, 264.220],
  ["M9", 105.080, 252.220], ["M9", 105.080, 258.220], ["M9", 105.080, 264.220],
  ["M9",  63.080, 302.220], ["M9",  63.080, 308.220], ["M9",  63.080, 314.220],
  ["M9",  57.080, 302.220], ["M9",  57.080, 308.220], ["M9",  57.080, 314.220],
]
