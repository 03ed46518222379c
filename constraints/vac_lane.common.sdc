# =============================================================================
# vac_lane.common.sdc : lane constraints shared by every mode
# =============================================================================

# The mode file sets mode (func, scan_shift, mbist or flow) before sourcing
# this one. Units are ps and fF.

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
    # memory BIST: the engine owns both SRAM ports through the wrapper muxes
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

# The SRAMs have only a typical view, so their arcs carry 10%, and at the slow
# and fast corners also the delay ratio of kit cells to TT (SS 1.52, FF 0.71,
# from a flop-to-flop chain of INV, NAND2, AO21 and BUF arcs in RVT).
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
set sram_late   1.10
set sram_early  0.90
if {$corner_role eq "slow"} {
  set sram_late [expr {1.10 * 1.52}]
}
if {$corner_role eq "fast"} {
  set sram_early [expr {0.90 * 0.71}]
}

set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early $sram_early -cell_delay $sram_cells
set_timing_derate -late  $sram_late  -cell_delay $sram_cells
set_timing_derate -late  $sram_late  -cell_check $sram_cells

# =============================================================================
# Port loads
# =============================================================================
set_load 10 [all_outputs]

# =============================================================================
# Lane interface
# =============================================================================
# Every lane port is registered on both sides. The top's register reaches the
# pin over up to 250 um of repeated wire (420 ps at SS with clk-to-q), and a
# lane output reaches the top's register over the same wire plus its setup
# (360 ps). The minimum is the top register's clk-to-q at FF, and an output
# must hold past that register's hold time.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "scan_shift"} {
  set input_late   [expr {0.45 * $clock_period}]
  set output_late  [expr {0.50 * $clock_period}]
} else {
  set input_late   420
  set output_late  360
}
set input_early    40
set output_early   -15

set lane_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $input_late   $lane_inputs
set_input_delay  {*}$outside -min $input_early  $lane_inputs
set_output_delay {*}$outside -max $output_late  [all_outputs]
set_output_delay {*}$outside -min $output_early [all_outputs]
