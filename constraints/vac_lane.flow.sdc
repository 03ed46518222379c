# =============================================================================
# vac_lane.flow.sdc : lane constraints, flow mode
# =============================================================================

set mode flow
source constraints/vac_lane.common.sdc
