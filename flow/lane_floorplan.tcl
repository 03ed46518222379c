# =============================================================================
# lane_floorplan.tcl : lane outline, macros, pins, taps, grid, scan flops
# =============================================================================

source flow/load.tcl

read_lefs
read_libs
read_verilog [stage_setting NETLIST]
link_design [stage_setting DESIGN]
read_constraints

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [stage_setting REPORTS]
file mkdir $reports

# =============================================================================
# Outline
# =============================================================================
# The core is sized so that the routed lane lands at 54% utilization (cells,
# taps and macros over the core). Scan flops are counted exactly, since every
# DFFHQN becomes an SDFH of the same drive. The clock tree, hold and repair
# buffers and the taps are allowed for as a share of the scan netlist's cell
# area: 13%, as the first routed pass grew.
set target_utilization 0.54
set growth             0.13
set lane_width         [stage_setting LANE_WIDTH 68.0]

set cell_area   0.0
set macro_area  0.0
set scan_area   0.0
array set twin $scan_twins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[info exists twin([$master getName])]} {
    set scan_master [[ord::get_db] findMaster $twin([$master getName])]
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
  }
}
set grown_area [expr {($cell_area + $scan_area) * (1.0 + $growth)}]
set core_area  [expr {($grown_area + $macro_area) / $target_utilization}]

# The die snaps to 1.728 um across (site, M5 and M6 pitches), so that a
# mirrored copy keeps its pins on the top's M5 tracks, and to 2.16 um up
# (eight rows, M4 and M5 pitches). The core sits 1.08 um (four rows) inside.
set margin       1.08
set x_grid       1.728
set y_grid       2.16
set die_width    [expr {$x_grid * ceil(($lane_width + 2 * $margin) / $x_grid)}]
set core_height  [expr {$core_area / ($die_width - 2 * $margin)}]
set die_height   [expr {$y_grid * ceil(($core_height + 2 * $margin) / $y_grid)}]

initialize_floorplan \
  -site      $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $reports/floorplan.txt w]
puts $report [format "%-28s %10.1f um2" "synthesized cells"        $cell_area]
puts $report [format "%-28s %10.1f um2" "scan flop growth"         $scan_area]
puts $report [format "%-28s %10.1f um2" "tree, repair and taps"    [expr {$grown_area - $cell_area - $scan_area}]]
puts $report [format "%-28s %10.1f um2" "macros"                   $macro_area]
puts $report [format "%-28s %10.1f um2" "core for 54%"              $core_area]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.1f um2" "core as built" \
  [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]]
close $report

# =============================================================================
# Macros, pins, taps and grid
# =============================================================================
source flow/lane_macros.tcl
source flow/lane_pins.tcl

# Rows stop 4 um short of a macro's pin edge to leave its 0.3 um pin
# pitch room to escape, and 1 um short of its other sides.
tapcell \
  -distance        25 \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    4.0 \
  -halo_width_y    1.0

source flow/lane_grid.tcl

# =============================================================================
# Scan flops
# =============================================================================
source flow/scan_swap.tcl

save_stage
