# ==============================================================================
# handoff_views.tcl : top timing model at one corner
# ==============================================================================

source flow/load.tcl

set design [stage_setting DESIGN]
set corner [stage_setting VIEW_CORNER]
set out    [stage_setting OUT_LIB]
file mkdir [file dirname $out]

# ------------------------------------------------------------------------------
# Design at this corner alone
# ------------------------------------------------------------------------------
# The lanes come in as their own views of the same corner. With several
# corners loaded the fast model would get the slow clock-to-output. The mode
# file carries no driving cell, which the model would count into every arc.
foreach lib [concat [kit_libs $corner] [macro_libs [stage_setting MACROS]] [stage_setting BLOCK_LIBS]] {
  read_liberty $lib
}
read_db [stage_setting IN_DB]

set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
foreach sdc [stage_setting SDC] {
  read_sdc $sdc
}
read_spef [stage_setting SPEF]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The port budgets count from this arrival, which the model hides.
puts [format "HANDOFF clock_arrival %s %.2f" $corner [mean_clock_arrival clk]]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner $out
puts "HANDOFF done"
