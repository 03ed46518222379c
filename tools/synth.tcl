# =============================================================================
# synth.tcl : gatesyn synthesis of one level
# =============================================================================

# Runs from the project root, with its settings in SYNTH_* variables of the
# environment (tools.mk).

source flow/kit.tcl

proc setting {name {default ""}} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set macros  [setting SYNTH_MACROS]
file mkdir $out

set_thread_count [setting SYNTH_THREADS 4]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Slow corner for every flavour, then the SRAMs and hardened blocks, so that
# the first file sets ps and fF.
read_liberty {*}[kit_libs SS]
read_liberty {*}[macro_libs $macros]
foreach block_lib [setting SYNTH_BLOCK_LIBS] {
  read_liberty $block_lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}[macro_lefs $macros]

set_dont_use $dont_use_cells
unset_dont_use ICGx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set read_options {}
foreach module [setting SYNTH_BLACKBOX] {
  lappend read_options -blackbox $module
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend read_options -parameter $parameter
}
read_rtl -top $top {*}$read_options {*}[setting SYNTH_RTL]

# Registers keep their names, polarity and number, so that the equivalence
# and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir /opt/signoff $sdc
}

# An always-enabled gate would otherwise be dissolved.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
report_results                 > $out/results.txt
report_cell_usage              > $out/cells.txt
report_checks -path_count 10   > $out/timing.txt

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------
set total 0
array set by_flavour {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
  incr total
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
    incr by_flavour($flavour)
  } else {
    incr by_flavour(other)
  }
}
set mix [open $out/flavours.txt w]
puts $mix [format "%-8s %8s %8s" flavour cells share]
foreach flavour {R L SL other} {
  puts $mix [format "%-8s %8d %7.1f%%" $flavour $by_flavour($flavour) \
    [expr {100.0 * $by_flavour($flavour) / max($total, 1)}]]
}
puts $mix [format "%-8s %8d" all $total]
close $mix
