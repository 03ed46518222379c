# =============================================================================
# spare_cells.tcl : spare gate groups for metal-only changes
# =============================================================================

# Groups sit on a lattice over the registers, one at each lattice centre
# that is the nearest for some register, so that every register is within
# reach of a group. A centre that falls on a macro gives way to the mean
# place of its registers.
#
# Gate inputs share one tie-low cell per group and the outputs stay open. The
# gates and their tie nets are marked do-not-touch, so that repair neither
# sizes nor removes them. The spare flop is left free, because the tree
# builder must hang it on a leaf of the ungated clock, and its scan input is
# parked on its own output until the chains are stitched.

source flow/load.tcl
open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set reach      [stage_setting SPARE_REACH_UM 12]
set clock_port [stage_setting CLOCK_PORT clk]
set enable     [stage_setting SCAN_ENABLE scan_en]
set reports    [stage_setting REPORTS]
file mkdir $reports

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------
set group_cells {
  nand_0 NAND2x1_ASAP7_75t_R
  nand_1 NAND2x1_ASAP7_75t_R
  nor_0  NOR2x1_ASAP7_75t_R
  nor_1  NOR2x1_ASAP7_75t_R
  inv_0  INVx1_ASAP7_75t_R
  inv_1  INVx1_ASAP7_75t_R
  buf    BUFx2_ASAP7_75t_R
  ao     AO22x1_ASAP7_75t_R
  xor    XOR2x1_ASAP7_75t_R
}
set tie_cell  TIELOx1_ASAP7_75t_R
set flop_cell SDFHx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Registers and macros
# -----------------------------------------------------------------------------
set registers {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [[$inst getBBox] getBox]
  } elseif {[string match SDF* [$master getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $registers]} {
  error "spare cells: no registers found"
}

proc inside_macro {x y margin} {
  foreach box $::macros {
    if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
        $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
# Group places
# -----------------------------------------------------------------------------
# Centres on a hexagonal lattice, columns sqrt(3) times the reach apart and
# rows 1.5 times, with odd rows shifted by half a column, which covers the
# plane at the reach with the fewest centres. The lattice is centred on the
# registers' extent.
set xs [lmap register $registers { lindex $register 0 }]
set ys [lmap register $registers { lindex $register 1 }]
set x_low  [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low  [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]

set column_step [expr {sqrt(3.0) * $reach * $dbu}]
set row_step    [expr {1.5 * $reach * $dbu}]
set columns     [expr {int(ceil(($x_high - $x_low) / $column_step)) + 1}]
set rows        [expr {int(ceil(($y_high - $y_low) / $row_step)) + 1}]
set x_origin    [expr {($x_low + $x_high) / 2.0 - ($columns - 0.5) * $column_step / 2.0}]
set y_origin    [expr {($y_low + $y_high) / 2.0 - ($rows - 1) * $row_step / 2.0}]

set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres [list [expr {$x_origin + ($column + 0.5 * ($row % 2)) * $column_step}] \
                          [expr {$y_origin + $row * $row_step}]]
  }
}

array set members {}
foreach register $registers {
  lassign $register x y
  set best 0
  set nearest 1e30
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $index
    }
    incr index
  }
  lappend members($best) $register
}

set places {}
set index 0
foreach centre $centres {
  if {[info exists members($index)]} {
    lassign $centre x y
    set x [expr {round($x)}]
    set y [expr {round($y)}]
    if {[inside_macro $x $y [expr {2 * $dbu}]]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap m $members($index) { lindex $m 0 }]] / double([llength $members($index)]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap m $members($index) { lindex $m 1 }]] / double([llength $members($index)]))}]
    }
    lappend places [list $x $y]
  }
  incr index
}

# -----------------------------------------------------------------------------
# Nets shared by every group
# -----------------------------------------------------------------------------
set clock_net [[$block findBTerm $clock_port] getNet]
set enable_net [[$block findBTerm $enable] getNet]
set clock_flops 0
foreach iterm [$clock_net getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    incr clock_flops
  }
}
if {$clock_flops == 0} {
  error "spare cells: no flop hangs on the ungated clock net [$clock_net getName]"
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# The cells of a group are set down in two rows around its place, and the
# detailed placement legalizes them with the rest.
set row_height [expr {round(0.27 * $dbu)}]
set group 0
set gates 0
foreach place $places {
  lassign $place x y
  set prefix [format "spare_%02d" $group]

  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low

  set members_list [list $tie]
  foreach {suffix cell} $group_cells {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$suffix]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
    lappend members_list $inst
    incr gates
  }
  $tie setDoNotTouch 1

  set flop [odb::dbInst_create $block [$db findMaster $flop_cell] ${prefix}_flop]
  set flop_out [odb::dbNet_create $block ${prefix}_flop_q]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D]   connect $low
  [$flop findITerm SE]  connect $enable_net
  [$flop findITerm QN]  connect $flop_out
  [$flop findITerm SI]  connect $flop_out
  lappend members_list $flop
  $low setDoNotTouch 1

  set offset 0
  set half [expr {([llength $members_list] + 1) / 2}]
  set index 0
  foreach inst $members_list {
    if {$index == $half} {
      set offset 0
    }
    set width [[$inst getMaster] getWidth]
    set cell_y [expr {$index < $half ? $y : $y + $row_height}]
    $inst setLocation [expr {$x - 3 * $dbu + $offset}] $cell_y
    $inst setPlacementStatus PLACED
    incr offset $width
    incr index
  }
  incr group
}
global_connect

# -----------------------------------------------------------------------------
# Reach and share
# -----------------------------------------------------------------------------
set worst 0.0
foreach register $registers {
  lassign $register rx ry
  set nearest 1e30
  foreach place $places {
    lassign $place px py
    set nearest [expr {min($nearest, hypot($rx - $px, $ry - $py))}]
  }
  set worst [expr {max($worst, $nearest)}]
}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr placed_cells
  }
}
set report [open $reports/spare_groups.txt w]
puts $report [format "groups          %d (lattice %d x %d, reach %.2f um)" $group $columns $rows $reach]
puts $report [format "spare gates     %d" $gates]
puts $report [format "spare flops     %d" $group]
puts $report [format "cells placed    %d (with spares, before repair)" $placed_cells]
puts $report [format "gate share      %.2f%%" [expr {100.0 * $gates / $placed_cells}]]
puts $report [format "register reach  %.2f um at global placement" [expr {$worst / $dbu}]]
close $report
puts [exec cat $reports/spare_groups.txt]

save_stage
