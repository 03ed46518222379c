# =============================================================================
# vac_lane.func.sdc : lane constraints, func mode
# =============================================================================

set mode func
source constraints/vac_lane.common.sdc
