# ==============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ==============================================================================

source flow/load.tcl

# ------------------------------------------------------------------------------
# Design at every corner
# ------------------------------------------------------------------------------
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat [kit_libs $corner] [macro_libs [stage_setting MACROS]] [stage_setting BLOCK_LIBS_$corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_setting IN_DB]
set ::clock_tree_built 1
read_constraints

# Setup is timed under the slow role of the SDC and hold under the fast one.
proc constrain_for {role} {
  set ::env(SIGNOFF_ROLE) $role
  foreach sdc [stage_setting SDC] {
    read_sdc $sdc
  }
}

set final [file rootname [stage_setting OUT_DB]]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fill cells only, because decap cells placed after routing can break
# spacing to the wires above them.
filler_placement [stage_setting FILL_CELLS]
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
# Written ahead of the extraction, which drops the router's patches.
save_stage
write_def     $final.def
write_verilog $final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef  $final.spef

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
constrain_for slow
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach corner {SS TT FF} {
  report_clock_skew -scenes $corner -digits 1
}
report_checks -path_delay max -scenes SS -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

constrain_for fast
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes FF -digits 1
report_design_area
