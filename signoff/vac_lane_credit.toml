# =============================================================================
# vac_lane_credit.toml : sign-off of the lane with the credit change
# =============================================================================

include = "signoff/vac_lane.limits.toml"
design  = "build/eco/src/vac_lane.json"

# -----------------------------------------------------------------------------
# Layout of the change, on the release 2.0 base
# -----------------------------------------------------------------------------
[files]
synth = "build/eco/vac_lane/synth/synth.v"
def   = "build/eco/vac_lane/final.def"
gds   = "build/eco/vac_lane/final.gds"

# The change rewires spare cells and routes the changed nets on M2 to M4, so
# every cell, the pins, the outline and the layers from V4 up stay as in 2.0.
[frozen]
start  = "build/vac_lane/final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the packer credit change is metal-only, on the spare cells of release 2.0"

# -----------------------------------------------------------------------------
# SRAMs, with the project's own models
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

# the top's staging banks, met in the testbench around the lane
[[macro]]
name  = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vac_lane.func.sdc", "constraints/vac_lane.drivers.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/vac_lane.scan_shift.sdc", "constraints/vac_lane.drivers.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/vac_lane.mbist.sdc", "constraints/vac_lane.drivers.sdc"]

# -----------------------------------------------------------------------------
# Port budgets, derived in the constraints document
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.040, 0.420]
output_ns = [-0.015, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.040, 4.500]
output_ns = [-0.015, 5.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock-gate branch to another; they feed scan inputs alone"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"
