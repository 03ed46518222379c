# ==============================================================================
# views.tcl : lane abstract and timing view at one corner
# ==============================================================================

source flow/load.tcl

set corner [stage_setting VIEW_CORNER]
set views  [stage_setting VIEWS]
set role   [dict get {SS slow TT typical FF fast} $corner]
file mkdir $views

# ------------------------------------------------------------------------------
# Design at this corner alone
# ------------------------------------------------------------------------------
# With several corners loaded every view gets the slow clock-to-output, which
# would hide hold misses at the top, so each corner has a session of its own.
# The SDC of the functional mode carries no driving cell, which the timing
# model would count into every arc (about 25 ps on the clock port).
foreach lib [concat [kit_libs $corner] [macro_libs [stage_setting MACROS]]] {
  read_liberty $lib
}
read_db [stage_setting IN_DB]

set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
foreach sdc [stage_setting SDC] {
  read_sdc $sdc
}
# A placed lane has no parasitics yet: its wires are estimated from placement.
if {[stage_setting SPEF] ne ""} {
  read_spef [stage_setting SPEF]
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

set clock_pin_slew 0.0
foreach pin [all_registers -clock_pins] {
  set clock_pin_slew [expr {max($clock_pin_slew, [get_property $pin slew_max])}]
}
puts [format "largest clock pin slew at %s: %.1f" $corner $clock_pin_slew]

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name vac_lane_$corner $views/vac_lane_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer up to M6 is closed over the whole lane, so the top crosses it on
# M7 alone and reaches it only at the south pins and the M6 supply pins.
if {[stage_setting WRITE_ABSTRACT 0]} {
  write_abstract_lef -bloat_occupied_layers $views/vac_lane.lef
}
