# ==============================================================================
# top_clock.tcl : clock arrival at the lanes and top registers
# ==============================================================================

source flow/load.tcl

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
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Top registers and lanes
# ------------------------------------------------------------------------------
# A lane's registers see the clock at its pin plus the lane's own insertion
# delay, which its timing view holds as the clock tree path of the clk pin.
# The pin arrivals are printed beside the mean arrival at the top's registers,
# and the latency and skew reports add the insertion delay to them.
foreach corner {SS FF} {
  set mean [mean_clock_arrival clk $corner]
  puts [format "%s  top registers  mean arrival %6.1f" $corner $mean]
  set lane_pins [lmap pin [get_pins u_lane*/clk] { get_full_name $pin }]
  foreach pin [lsort $lane_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at $pin"
    }
    puts [format "%s  %-14s pin arrival    %6.1f to %6.1f" $corner $pin $early $late]
  }
  report_clock_latency -scenes $corner -include_internal_latency -digits 1
  report_clock_skew    -scenes $corner -include_internal_latency -digits 1
}
