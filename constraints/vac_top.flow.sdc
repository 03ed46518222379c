# =============================================================================
# vac_top.flow.sdc : top constraints, flow mode
# =============================================================================

set mode flow
source constraints/vac_top.common.sdc
