# =============================================================================
# place_detail.tcl : port buffers, repair and detailed placement
# =============================================================================

source flow/load.tcl
open_stage

set_routing_layers -signal [stage_setting SIGNAL_LAYERS M2-M6] -clock [stage_setting CLOCK_LAYERS M4-M6]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
# A fan-out bound gives the scan enable, which reaches every flop, a buffer
# tree of its own rather than one long chain of drivers.
set_max_fanout 24 [current_design]
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Setup repair, ideal clocks
# -----------------------------------------------------------------------------
repair_timing -setup -skip_pin_swap -setup_margin 0

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement

save_stage
write_def     [file rootname [stage_setting OUT_DB]].def
write_verilog [file rootname [stage_setting OUT_DB]].v
