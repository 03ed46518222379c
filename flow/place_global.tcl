# =============================================================================
# place_global.tcl : timing-driven global placement
# =============================================================================

source flow/load.tcl
open_stage

set_routing_layers -signal [stage_setting SIGNAL_LAYERS M2-M6] -clock [stage_setting CLOCK_LAYERS M4-M6]

# -----------------------------------------------------------------------------
# Port registers at their pins
# -----------------------------------------------------------------------------
# The register behind each port that PORT_ANCHORS names is held beside the
# pin during global placement, so that its cone gathers there too. An output
# port at 1 GHz keeps about 240 ps for clock-to-output and wire.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inset [expr {round([stage_setting PORT_ANCHOR_INSET_UM 2.0] * $dbu)}]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set anchored {}

proc port_register {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

foreach pattern [stage_setting PORT_ANCHORS] {
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set register [port_register $bterm]
    if {$register eq ""} {
      error "PORT_ANCHORS: no register drives [get_full_name $port] through buffers alone"
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend anchored $register
    puts [format "Port register %s at %.3f %.3f um, beside %s" [$register getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [get_full_name $port]]
  }
}

# Ideal clocks until the tree is built: the registers' latency is unknown.
global_placement \
  -timing_driven \
  -routability_driven \
  -density [stage_setting PLACE_DENSITY 0.62] \
  -pad_left 1 -pad_right 1

foreach register $anchored {
  $register setPlacementStatus PLACED
}

# Stop on an unconstrained endpoint, a loose macro or an open supply pin
source flow/check_stage.tcl
check_stage

save_stage
write_def     [file rootname [stage_setting OUT_DB]].def
write_verilog [file rootname [stage_setting OUT_DB]].v
