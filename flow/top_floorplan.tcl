# ==============================================================================
# top_floorplan.tcl : L-shaped outline, macros, pins, taps, grid
# ==============================================================================

source flow/load.tcl

read_lefs
read_libs
read_verilog [stage_setting NETLIST]
link_design [stage_setting DESIGN]
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The north-east quarter of the bounding box is the neighbour's notch, so the die
# and the core are both L-shaped polygons, counter-clockwise from the origin.
set side   [stage_setting TOP_OUTLINE_UM]
set half   [expr {$side / 2.0}]
set margin [stage_setting TOP_CORE_MARGIN_UM]

set die_outline [list \
  0 0  $side 0  $side $half  $half $half  $half $side  0 $side]
set core_outline [list \
  $margin $margin \
  [expr {$side - $margin}] $margin \
  [expr {$side - $margin}] [expr {$half - $margin}] \
  [expr {$half - $margin}] [expr {$half - $margin}] \
  [expr {$half - $margin}] [expr {$side - $margin}] \
  $margin [expr {$side - $margin}]]

initialize_floorplan -site $site -die_area $die_outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------
# The rows stop at the L, but placement, the grid and routing work on the
# bounding box, so the notch also gets a hard placement blockage and an
# obstruction on every routing layer.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set notch [list [expr {round($half * $dbu)}] [expr {round($half * $dbu)}] \
                [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# ------------------------------------------------------------------------------
# Lanes, staging banks and pins
# ------------------------------------------------------------------------------
source flow/top_macros.tcl
source flow/top_pins.tcl

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set halo [stage_setting TOP_MACRO_HALO_UM]
tapcell \
  -distance        25 \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    $halo \
  -halo_width_y    $halo

# ------------------------------------------------------------------------------
# Power grid and scan flops
# ------------------------------------------------------------------------------
source flow/top_grid.tcl
source flow/scan_swap.tcl

report_design_area
save_stage
write_def [file rootname [stage_setting OUT_DB]].def
