# ==============================================================================
# check_flat.tcl : flat timing of the top with its lanes
# ==============================================================================

source flow/kit.tcl

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set top_v     $::env(FLAT_TOP_NETLIST)
set lane_v    $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set top_spef  [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]

# ------------------------------------------------------------------------------
# Views and netlists
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $kit_macros]] {
  read_lef $lef
}
foreach lib [concat [kit_libs $corner] [macro_libs $kit_macros]] {
  read_liberty $lib
}
read_verilog $lane_v
read_verilog $top_v
link_design -hier vac_top

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach lane $::env(FLAT_LANES) {
  read_spef -path $lane $lane_spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc constraints/vac_top.$mode.sdc
read_sdc constraints/vac_top.drivers.sdc

# The top's constraints derate only its own banks. The lanes' SRAMs get the
# same derates as in the lane's constraints, for the same reason.
set lane_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early $sram_early -cell_delay $lane_srams
set_timing_derate -late  $sram_late  -cell_delay $lane_srams
set_timing_derate -late  $sram_late  -cell_check $lane_srams

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# Drivers whose nets have no load (unused adder outputs) have nothing to
# annotate, so only driven nets with loads count. A spare gate's output has
# no net at all, and counts with them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  set listed unread
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  set partial 0
}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net eq "" || $net eq "NULL")} {
    incr dangling
    continue
  }
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {$net ne "" && [llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr dangling
  } else {
    incr unannotated
  }
}
if {$listed eq "unread"} {
  set unannotated unread
}
puts "FLAT annotation dangling $dangling"
puts "FLAT annotation unannotated $unannotated partial $partial"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_clock_skew -digits 1

puts [format "FLAT result %s %s setup_wns %.2f setup_tns %.2f hold_wns %.2f hold_tns %.2f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
