# =============================================================================
# lane_macros.tcl : history window and head table on the north edge
# =============================================================================

# Both SRAMs stand upright against the north edge, unrotated or mirrored,
# because their supply pins are M4 stripes that the vertical M5 straps must
# cross. Their signal pins are all on one long side (M4): the history window
# sits in the north-east corner with its pins facing west, the head table in
# the north-west corner mirrored so that its pins face east, and the logic
# lies between and below them.

set core   [$block getCoreArea]
set pitch  0.048

proc macro_of {block master_name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  error "no instance of $master_name"
}

proc snap_down {value pitch} {
  expr {$pitch * floor($value / $pitch + 1e-9)}
}

set window [macro_of $block fakeram_256x128]
set head   [macro_of $block fakeram7_256x32]

set core_xl [expr {double([$core xMin]) / $dbu}]
set core_xh [expr {double([$core xMax]) / $dbu}]
set core_yh [expr {double([$core yMax]) / $dbu}]

# -----------------------------------------------------------------------------
# History window, north-east, pins west
# -----------------------------------------------------------------------------
set width  [expr {double([[$window getMaster] getWidth]) / $dbu}]
set height [expr {double([[$window getMaster] getHeight]) / $dbu}]
place_macro \
  -macro_name  [$window getName] \
  -location    [list [snap_down [expr {$core_xh - $width}] $pitch] [snap_down [expr {$core_yh - $height}] $pitch]] \
  -orientation R0

# -----------------------------------------------------------------------------
# Head table, north-west, pins east
# -----------------------------------------------------------------------------
set height [expr {double([[$head getMaster] getHeight]) / $dbu}]
place_macro \
  -macro_name  [$head getName] \
  -location    [list [expr {$pitch * ceil($core_xl / $pitch)}] [snap_down [expr {$core_yh - $height}] $pitch]] \
  -orientation MY
