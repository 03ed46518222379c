# =============================================================================
# place_global.tcl : timing-driven global placement
# =============================================================================

source flow/load.tcl
open_stage

set_routing_layers -signal [stage_setting SIGNAL_LAYERS M2-M6] -clock [stage_setting CLOCK_LAYERS M4-M6]

# Ideal clocks until the tree is built: the registers' latency is unknown.
global_placement \
  -timing_driven \
  -routability_driven \
  -density [stage_setting PLACE_DENSITY 0.62] \
  -pad_left 1 -pad_right 1

# Stop on an unconstrained endpoint, a loose macro or an open supply pin
source flow/check_stage.tcl
check_stage

save_stage
write_def     [file rootname [stage_setting OUT_DB]].def
write_verilog [file rootname [stage_setting OUT_DB]].v
