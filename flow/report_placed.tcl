# =============================================================================
# report_placed.tcl : placed timing at SS in functional mode
# =============================================================================

source flow/load.tcl
open_stage
estimate_parasitics -placement

set reports [stage_setting REPORTS]
file mkdir $reports

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/timing_hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.txt

report_worst_slack -max -digits 1 >  $reports/timing_summary.txt
report_tns         -max -digits 1 >> $reports/timing_summary.txt
report_worst_slack -min -digits 1 >> $reports/timing_summary.txt
puts [exec cat $reports/timing_summary.txt]

# -----------------------------------------------------------------------------
# Cells by threshold flavour
# -----------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr total
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
}
set mix [open $reports/flavours.txt w]
puts $mix [format "%-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
  puts $mix [format "%-8s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $mix [format "%-8s %8d" all $total]
close $mix
puts [exec cat $reports/flavours.txt]
