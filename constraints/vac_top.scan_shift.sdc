# =============================================================================
# vac_top.scan_shift.sdc : top constraints, scan_shift mode
# =============================================================================

set mode scan_shift
source constraints/vac_top.common.sdc
