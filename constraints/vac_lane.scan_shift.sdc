# =============================================================================
# vac_lane.scan_shift.sdc : lane constraints, scan_shift mode
# =============================================================================

set mode scan_shift
source constraints/vac_lane.common.sdc
