# ==============================================================================
# eco_lane_blocked_edit.tcl : lane edit whose route must fail
# ==============================================================================

# The lane's test edit with M2-M6 obstructions over one of the new loads, so
# the ECO route stage is seen to stop on the violations left.
source tests/cases/eco_lane_edit.tcl

set tech  [[ord::get_db] getTech]
set box   [[$block findInst {u_fifo.g_entry[3].value[7]$_DFF_P_}] getBBox]
set halo  2000
foreach layer {M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
