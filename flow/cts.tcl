# ==============================================================================
# cts.tcl : clock tree, timing and hold repair
# ==============================================================================

source flow/load.tcl

# ------------------------------------------------------------------------------
# Design at the slow and fast corners
# ------------------------------------------------------------------------------
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [kit_libs $corner] [macro_libs [stage_setting MACROS]] [stage_setting BLOCK_LIBS_$corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_setting IN_DB]
read_constraints

# The SDC derates the SRAMs' typical view by the role of the corner, and one
# session holds one role for all its corners. Setup is repaired under the slow
# role and hold under the fast one, as sign-off times them.
proc constrain_for {role} {
  set ::env(SIGNOFF_ROLE) $role
  foreach sdc [stage_setting SDC] {
    read_sdc $sdc
  }
}

# The platform prices clock wires at 51 ohm/um, and the trunks run on M5 at 19.
set_wire_rc -clock -layer M5

set_routing_layers -signal [stage_setting SIGNAL_LAYERS M2-M6] -clock [stage_setting CLOCK_LAYERS M4-M6]

# ------------------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would put both SRAMs on a macro tree of their own, clocked
# well ahead of the registers, and every SRAM input would then need hold
# buffers. Their clock pins leave the net here and join the register tree below.
# CTS_REGISTER_TREE_MACROS narrows this to some masters (every macro by
# default). A hardened block left out stays a sink of the tree, which balances
# it by the clock insertion delay of its timing view.
set block [ord::get_db_block]
set register_tree_macros [stage_setting CTS_REGISTER_TREE_MACROS *]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set on_register_tree 0
  foreach pattern $register_tree_macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set on_register_tree 1
    }
  }
  if {!$on_register_tree} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The tree builder's own bounds on skew and slew, where it takes them, come from
# the script that CTS_OPTIONS names.
set tree_options {}
if {[stage_setting CTS_OPTIONS] ne ""} {
  source [stage_setting CTS_OPTIONS]
}
clock_tree_synthesis \
  -root_buf                     [stage_setting CTS_ROOT_BUFFER] \
  -buf_list                     [stage_setting CTS_BUFFERS] \
  -sink_clustering_size         [stage_setting CTS_CLUSTER_SIZE] \
  -sink_clustering_max_diameter [stage_setting CTS_CLUSTER_DIAMETER] \
  {*}$tree_options

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own beside the leaf buffer of the nearest
# register whose clock passes tree buffers alone, so that it is never behind a
# clock gate and adds no load to a leaf net. The buffer stands there because
# the short rows at the SRAM's pin edge are fed by the grid from afar (a clock
# buffer there dropped 5.3 mV), and it is a strong one, because it drives the
# SRAM's 25 fF clock pin over 12 to 55 um.
# The buffer is fed from the net one level above that leaf buffer's input,
# because the long wire to the SRAM costs about a level of the tree. Fed at the
# leaf buffer's own level in release 1.0, the SRAMs were clocked 3 to 17 ps
# after the mean of the registers at FF, and their inputs, which need about
# 50 ps of hold, took 471 hold buffers in the lane and 627 at the top.
proc ungated_leaf {net clock_net} {
  while {$net ne $clock_net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [buffer_input_net $driver]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc buffer_input_net {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set clock_net [[$block findBTerm [stage_setting CLOCK_PORT clk]] getNet]
set register_clock_pins [lmap pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[$iterm getNet] eq "NULL"} continue
  set iterm
}]

# Rows stop up to 4 um short of a macro, and their ends are fed from the last
# strap before that, up to one strap pitch (5.4 um) further in. A strong buffer
# at such a rail end dropped 8.5 mV in the lane, so the leaf buffer chosen lies
# two pitches clear of every macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_clearance [expr {round([stage_setting CTS_MACRO_CLEARANCE_UM 10.8] * [$block getDbUnitsPerMicron])}]

proc clear_of_macros {inst boxes clearance} {
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
    set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
    if {max($dx, $dy) < $clearance} {
      return 0
    }
  }
  return 1
}

# The buffer is centred under the nearest vertical supply strap, because one
# between straps draws its current along the rails and read 4.3 mV of drop.
set strap_layer [stage_setting CTS_STRAP_LAYER M5]
set strap_centres {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer} continue
    if {[$sbox getDY] > [$sbox getDX]} {
      lappend strap_centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    }
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc nearest_strap {x} {
  set best $x
  set best_distance inf
  foreach centre $::strap_centres {
    if {abs($centre - $x) < $best_distance} {
      set best $centre
      set best_distance [expr {abs($centre - $x)}]
    }
  }
  return $best
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_spots {}

foreach sram_pin $sram_clock_pins {
  lassign [$sram_pin getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach register_pin $register_clock_pins {
    lassign [$register_pin getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance && [ungated_leaf [$register_pin getNet] $clock_net]
        && [clear_of_macros [net_driver [$register_pin getNet]] $macro_boxes $macro_clearance]} {
      set best $register_pin
      set best_distance $distance
    }
  }

  set leaf_buffer [net_driver [$best getNet]]
  set name [string map {. _} [[$sram_pin getInst] getName]]_clock
  set master [[ord::get_db] findMaster [stage_setting CTS_SRAM_BUFFER]]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set tap_net [buffer_input_net $leaf_buffer]
  set upper_buffer [net_driver $tap_net]
  if {$upper_buffer ne ""} {
    set tap_net [buffer_input_net $upper_buffer]
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tap_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $sram_pin connect $net
  # Both of the lane's SRAM buffers beside one leaf buffer, on its rails,
  # read 0.60% of drop on VSS at 1 GHz, over the lane's 0.5%. Each SRAM
  # buffer therefore sits at least two rows from the leaf buffer and from the
  # other SRAM buffers, so that none shares an M1 rail with another.
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  set strap [nearest_strap $leaf_x]
  set near [concat $sram_spots [list [list $strap $leaf_y]]]
  foreach step {2 -2 3 -3 4 -4 5 -5 6 -6} {
    set buffer_y [expr {$leaf_y + $step * $row_height}]
    set clear 1
    foreach spot $near {
      lassign $spot spot_x spot_y
      if {$spot_x == $strap && abs($spot_y - $buffer_y) < 2 * $row_height} {
        set clear 0
      }
    }
    if {$clear} break
  }
  lappend sram_spots [list $strap $buffer_y]
  set buffer_x [expr {$strap - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation [expr {$buffer_x - $buffer_x % $site_width}] $buffer_y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock pin %s/%s behind %s, beside %s, fed from %s" \
    [[$sram_pin getInst] getName] [[$sram_pin getMTerm] getName] \
    [$buffer getName] [$leaf_buffer getName] [$tap_net getName]]
}

# ------------------------------------------------------------------------------
# Trunk buffers under straps
# ------------------------------------------------------------------------------
# The trunk buffers above the leaves draw the most current. With
# CTS_TRUNK_UNDER_STRAPS set, each is centred under the nearest vertical strap
# and no two share a strap in one row, because the root buffer and a third-level
# buffer side by side on one rail read 3.8 mV of drop on VSS in the lane,
# over its 0.5% share.
if {[stage_setting CTS_TRUNK_UNDER_STRAPS 0] && [llength $strap_centres]} {
  set taken [lmap spot $sram_spots { join $spot , }]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set strap [nearest_strap [expr {$x + $width / 2}]]
    foreach step {0 1 -1 2 -2 3 -3} {
      set trunk_y [expr {$y + $step * $row_height}]
      if {[lsearch -exact $taken $strap,$trunk_y] < 0} break
    }
    lappend taken $strap,$trunk_y
    set trunk_x [expr {$strap - $width / 2}]
    $inst setLocation [expr {$trunk_x - $trunk_x % $site_width}] $trunk_y
    puts [format "Trunk buffer %s under the strap at %.3f um" $name [expr {$strap / double([$block getDbUnitsPerMicron])}]]
  }
}

# ------------------------------------------------------------------------------
# Early clock gates
# ------------------------------------------------------------------------------
# Each gate that CTS_EARLY_GATES names moves to the input net of the tree
# buffer that drives it, and that buffer goes once nothing else hangs on it.
foreach name [stage_setting CTS_EARLY_GATES] {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "CTS_EARLY_GATES names $name, which is not in the design"
  }
  set gate_clock [$gate findITerm CLK]
  set gate_net [$gate_clock getNet]
  set driver [net_driver $gate_net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$name is not driven by a tree buffer"
  }
  set upper_net [buffer_input_net $driver]
  $gate_clock connect $upper_net
  puts "Clock gate $name moved from [$gate_net getName] to [$upper_net getName]"
  if {[llength [$gate_net getITerms]] == 1} {
    puts "Tree buffer [$driver getName] removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $gate_net
  }
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which the SDC
# finds again once the tree is in.
set ::clock_tree_built 1
constrain_for slow
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup -skip_pin_swap -setup_margin [stage_setting SETUP_MARGIN]

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------
# Hold is repaired at both corners at once, so the fast corner binds. The SRAM
# inputs ask for about 50 ps of hold at every corner and take most of the cells.
constrain_for fast
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_hold
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes FF -digits 1

constrain_for slow
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes SS -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage
write_def [file rootname [stage_setting OUT_DB]].def
