# ==============================================================================
# handoff_read_timing.tcl : netlist, parasitics and SDC of one mode and corner
# ==============================================================================

source flow/load.tcl

set design [stage_setting DESIGN]
set mode   [stage_setting MODE]
set corner [stage_setting CORNER]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
foreach lib [concat [kit_libs $corner] [macro_libs [stage_setting MACROS]] [stage_setting BLOCK_LIBS]] {
  read_liberty $lib
}
read_verilog [stage_setting NETLIST]
link_design $design
read_spef [stage_setting SPEF]
read_sdc [stage_setting SDC]

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------
# A driver whose net has no load (an unused adder output) has nothing to
# annotate, so only drivers with loads count. A spare gate's output has no
# net at all, and counts with them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "parasitic annotation report unread"
}
set unannotated 0
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin   [get_pins -quiet $name]
  set net   [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : ""}]
  if {$pin ne "" && ($net eq "" || $net eq "NULL")} {
    incr dangling
    continue
  }
  set loads [expr {$net ne "" ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
  if {$net ne "" && [llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    incr dangling
  } else {
    incr unannotated
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report unread"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -violators

puts "HANDOFF annotation $mode $corner unannotated $unannotated partial $partial dangling $dangling"
puts [format "HANDOFF slack %s %s setup %.2f hold %.2f" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
puts "HANDOFF done"
