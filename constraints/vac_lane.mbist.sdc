# =============================================================================
# vac_lane.mbist.sdc : lane constraints, mbist mode
# =============================================================================

set mode mbist
source constraints/vac_lane.common.sdc
