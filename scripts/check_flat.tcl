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
# Port budgets from the top's registers
# ------------------------------------------------------------------------------
# The top's constraints count the port budgets from the register nearest the
# mean clock arrival. In one flat session that mean takes in the lanes'
# registers, which outnumber the top's and which no port reaches. The
# budgets are counted again from the top register nearest the mean arrival
# of the top's own registers, as in the top's sign-off.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_lane* $name]} {
    continue
  }
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    continue
  }
  lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
}
if {![llength $arrivals]} {
  error "no clock arrival at any register of the top"
}
set total 0.0
foreach entry $arrivals {
  set total [expr {$total + [lindex $entry 1]}]
}
set mean [expr {$total / [llength $arrivals]}]
set reference [lindex [lsort -real -index 1 [lmap entry $arrivals {
  list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
}]] 0 0]
puts [format "port reference %s, mean arrival of %d top registers %.1f ps" $reference [llength $arrivals] $mean]

set outside [list -clock clk -reference_pin [get_pins $reference]]
set_input_delay  {*}$outside -max $input_late  $top_inputs
set_input_delay  {*}$outside -min 0            $top_inputs
set_output_delay {*}$outside -max $output_late [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]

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
