# ==============================================================================
# top_macros.tcl : places the four lanes and two staging banks
# ==============================================================================

set core       [$block getCoreArea]
set core_x     [$core xMin]
set core_y     [$core yMin]
set core_right [$core xMax]
set core_top   [$core yMax]
set notch_edge [expr {round(([stage_setting TOP_OUTLINE_UM] / 2.0 - [stage_setting TOP_CORE_MARGIN_UM]) * $dbu)}]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]
set channel    [expr {round([stage_setting TOP_LANE_CHANNEL_UM] * $dbu)}]

# A lane's origin lies on a grid of 1.728 um across and 8.64 um up, the
# common multiples of the site, row and M4 to M6 track pitches, so that every
# copy of the lane sees the top's tracks where its own abstract has them.
set lane_step_x [expr {round(1.728 * $dbu)}]
set lane_step_y [expr {round(8.640 * $dbu)}]

proc snap_down {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

proc snap_up {value origin step} {
  return [expr {$origin + (($value - $origin + $step - 1) / $step) * $step}]
}

proc place_fixed {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# Every lane is R0, so that its pin edge (south) faces a strip of the top.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vac_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lsort -index 0 $lanes]
if {[llength $lanes] != 4} {
  error "expected four vac_lane instances, found [llength $lanes]"
}

set lane_master [[lindex $lanes 0 1] getMaster]
set lane_width  [$lane_master getWidth]
set lane_height [$lane_master getHeight]

set north_y [snap_down [expr {$core_top - $lane_height}] 0 $lane_step_y]
set south_y [snap_down [expr {$notch_edge - $lane_height}] 0 $lane_step_y]
set west_x  [snap_up $core_x 0 $lane_step_x]
set east_x  [snap_down [expr {$core_right - 2 * $lane_width - $channel}] 0 $lane_step_x]
if {$channel % $lane_step_x != 0 || $lane_width % $lane_step_x != 0} {
  error "the lane width and the channel must be multiples of 1.728 um"
}

set lane_origins [list \
  [list $west_x $north_y] \
  [list [expr {$west_x + $lane_width + $channel}] $north_y] \
  [list $east_x $south_y] \
  [list [expr {$east_x + $lane_width + $channel}] $south_y]]

foreach lane $lanes origin $lane_origins {
  place_fixed [lindex $lane 1] {*}$origin R0
  puts [format "lane %-8s at %8.3f %8.3f R0" [lindex $lane 0] \
    [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Staging banks
# ------------------------------------------------------------------------------
# The banks' signal pins lie on the west edge of the master. The west bank is
# mirrored (MY) and the east bank is not, so both pin edges face the packer in
# the gap between them. The pair sits near the south edge, at the east side of
# the south-west quarter, towards lanes 2 and 3.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -index 0 $banks]
if {[llength $banks] != 2} {
  error "expected two fakeram7_64x256 instances, found [llength $banks]"
}

set bank_master [[lindex $banks 0 1] getMaster]
set bank_width  [$bank_master getWidth]
set bank_gap    [expr {round([stage_setting TOP_BANK_GAP_UM] * $dbu)}]
set bank_y      [snap_down [expr {$core_y + round([stage_setting TOP_BANK_SOUTH_UM] * $dbu)}] $core_y $row_height]
set east_bank_x [snap_down [expr {$notch_edge - round([stage_setting TOP_BANK_EAST_UM] * $dbu) - $bank_width}] $core_x $site_width]
set west_bank_x [snap_down [expr {$east_bank_x - $bank_gap - $bank_width}] $core_x $site_width]

place_fixed [lindex $banks 0 1] $west_bank_x $bank_y MY
place_fixed [lindex $banks 1 1] $east_bank_x $bank_y R0

# Every M4 track along a bank's pin edge ends in a pin, so a strip beside that
# edge is kept free of logic to give the router room to reach them. The
# blockage is soft, because the end caps of the rows fall inside it.
set clearance [expr {round([stage_setting TOP_BANK_PIN_CLEARANCE_UM] * $dbu)}]
foreach bank $banks face {east west} {
  set box [[lindex $bank 1] getBBox]
  if {$face eq "east"} {
    set strip [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $strip setSoft
  puts [format "bank %-8s at %8.3f %8.3f %s" [lindex $bank 0] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [[lindex $bank 1] getOrient]]
}
