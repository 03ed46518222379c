# ==============================================================================
# route.tcl : global and detailed routing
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
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Setup is timed under the slow role of the SDC and hold under the fast one.
proc constrain_for {role} {
  set ::env(SIGNOFF_ROLE) $role
  foreach sdc [stage_setting SDC] {
    read_sdc $sdc
  }
}

set signal_layers [stage_setting SIGNAL_LAYERS M2-M6]
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock [stage_setting CLOCK_LAYERS M4-M6]

set guide   [stage_setting GUIDE]
set reports [stage_setting REPORTS]
file mkdir $reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Without -allow_congestion the router stops with an error on overflow that it
# can't remove, so a route that does not converge ends the run here.
set_global_routing_layer_adjustment $signal_layers [stage_setting ROUTE_ADJUSTMENT]
global_route -guide_file $guide -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
constrain_for slow
report_worst_slack -max -digits 1
report_tns -max -digits 1
constrain_for fast
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
global_route -start_incremental
constrain_for slow
repair_design
repair_timing -setup -skip_pin_swap -setup_margin [stage_setting SETUP_MARGIN]
constrain_for fast
repair_hold
detailed_placement
global_route -end_incremental -guide_file $guide \
  -congestion_report_file $reports/congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
constrain_for slow
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db [stage_setting GLOBAL_ROUTE_DB]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so this only counts.
check_antennas

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $reports/route_drc.rpt \
  -droute_end_iter      [stage_setting DETAIL_ROUTE_ITERATIONS] \
  -verbose 1

save_stage
write_def [file rootname [stage_setting OUT_DB]].def
