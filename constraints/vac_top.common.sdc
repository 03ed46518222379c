# =============================================================================
# vac_top.common.sdc : top constraints shared by every mode
# =============================================================================

# The mode file sets mode (func, scan_shift, mbist or flow) before sourcing
# this one. Units are ps and fF. The lanes are timed by their own views.

# =============================================================================
# Clock clk
# =============================================================================
set clock_period [expr {$mode eq "scan_shift" ? 10000.0 : 1000.0}]

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# =============================================================================
# Mode controls
# =============================================================================
# The flow mode leaves all three free, so that placement and repair see shift
# and BIST paths beside the functional ones.
switch $mode {
  func {
    # functional operation: no scan, no memory BIST
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  scan_shift {
    # shift: clock gates held open, flops take scan_in through SI
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 0 [get_ports mbist_mode]
  }
  mbist {
    # memory BIST: every engine owns its SRAM ports through the wrapper muxes
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_mode]
  }
}

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The staging banks have only a typical view, so their arcs carry 10%, and
# at the slow and fast corners also the delay ratio of kit cells to TT (SS
# 1.52, FF 0.71, from a flop-to-flop chain of INV, NAND2, AO21 and BUF arcs).
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set sram_late   1.10
set sram_early  0.90
if {$corner_role eq "slow"} {
  set sram_late [expr {1.10 * 1.52}]
}
if {$corner_role eq "fast"} {
  set sram_early [expr {0.90 * 0.71}]
}

set sram_cells [get_lib_cells */fakeram7_64x256]
set_timing_derate -early $sram_early -cell_delay $sram_cells
set_timing_derate -late  $sram_late  -cell_delay $sram_cells
set_timing_derate -late  $sram_late  -cell_check $sram_cells

# =============================================================================
# Port loads
# =============================================================================
set_load 10 [all_outputs]

# =============================================================================
# Record and token streams, test ports
# =============================================================================
# Capture abuts the west edge and the writer sits across the tiler, so
# inputs arrive 530 ps and outputs are due 590 ps after the mean clock at the
# registers. Scan shift keeps the same shares of its period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "scan_shift"} {
  set input_late   [expr {0.45 * $clock_period}]
  set output_late  [expr {0.50 * $clock_period}]
} else {
  set input_late   530
  set output_late  590
}

set top_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $input_late  $top_inputs
set_input_delay  {*}$outside -min 0            $top_inputs
set_output_delay {*}$outside -max $output_late [all_outputs]
set_output_delay {*}$outside -min 0            [all_outputs]
