# =============================================================================
# check_stage.tcl : stop a stage on open constraints, macros, supplies
# =============================================================================

# Every timing endpoint constrained, no loop or unclocked register
proc check_stage_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "stage check: unconstrained endpoints, unclocked registers or loops (listed above)"
  }
}

# Macros inside the core, on the manufacturing grid, fixed and apart
proc check_stage_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "stage check: macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "stage check: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "stage check: macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "stage check: macros $name and $other_name overlap"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    error "stage check: $faults macro placement faults"
  }
}

# Every supply pin of every instance on a supply net
proc check_stage_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "stage check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "stage check: $open supply pins unconnected"
  }
}

proc check_stage {} {
  check_stage_constraints
  check_stage_macros
  check_stage_supplies
  puts "stage check: constraints, macros and supplies clean"
}
