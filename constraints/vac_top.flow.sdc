# =============================================================================
# vac_top.flow.sdc : top constraints, flow mode
# =============================================================================

set mode flow
source constraints/vac_top.common.sdc

# =============================================================================
# Lane chain outputs
# =============================================================================
# The lane chain ends reach scan_out[7:0] through a gate on scan_en. In func
# and mbist scan_en is held at 0, so the gate holds the ports low, and
# scan_shift times them at 10 ns. The flow mode leaves scan_en free at 1 ns,
# so it drops the paths to these ports.
set_false_path -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
