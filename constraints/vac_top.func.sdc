# =============================================================================
# vac_top.func.sdc : top constraints, func mode
# =============================================================================

set mode func
source constraints/vac_top.common.sdc
