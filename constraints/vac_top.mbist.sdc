# =============================================================================
# vac_top.mbist.sdc : top constraints, mbist mode
# =============================================================================

set mode mbist
source constraints/vac_top.common.sdc
