# ==============================================================================
# handoff_sdc.tcl : one mode's constraints at one corner, written out whole
# ==============================================================================

source flow/load.tcl

set design [stage_setting DESIGN]
set mode   [stage_setting MODE]
set corner [stage_setting CORNER]
set role   [dict get {SS slow TT typical FF fast} $corner]

# ------------------------------------------------------------------------------
# Routed netlist at this corner
# ------------------------------------------------------------------------------
foreach lib [concat [kit_libs $corner] [macro_libs [stage_setting MACROS]] [stage_setting BLOCK_LIBS]] {
  read_liberty $lib
}
read_verilog [stage_setting NETLIST]
link_design $design
read_spef [stage_setting SPEF]

# ------------------------------------------------------------------------------
# Project constraints
# ------------------------------------------------------------------------------
# The SRAM derates follow the corner's role, and the port delays take the
# register nearest the mean clock arrival at this corner as reference pin.
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
foreach sdc [stage_setting SDC] {
  read_sdc $sdc
}

# ------------------------------------------------------------------------------
# Constraints as the timer holds them
# ------------------------------------------------------------------------------
set out [stage_setting OUT_SDC]
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 4 $out

set written [open $out r]
set body [read $written]
close $written
set header [join [list \
  "# $design, mode $mode, corner $corner (SRAM derates of the $role role)" \
  "# written by flow/handoff_sdc.tcl from [join [stage_setting SDC] {, }]" \
  "# times in ps and capacitances in fF, the units of the kit's Liberty" ] "\n"]
set written [open $out w]
puts $written $header
puts -nonewline $written $body
close $written

puts [format "HANDOFF slack %s %s setup %.2f hold %.2f" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
puts "HANDOFF done"
