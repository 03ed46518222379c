# ==============================================================================
# power_recover.tcl : LVT and SLVT cells to RVT on setup slack
# ==============================================================================

source flow/load.tcl
set_thread_count [stage_setting THREADS 4]

# ------------------------------------------------------------------------------
# Design at the slow and fast corners
# ------------------------------------------------------------------------------
# Each corner is a scene with a mode of its own, so that setup is timed under
# the slow role of the SDC and hold under the fast one in the same session.
# Both corners' libraries name the same cells, and each scene takes its own.
set macros [stage_setting MACROS]
foreach corner {SS FF} {
  set scene_libs($corner) [concat [kit_libs $corner] [macro_libs $macros] [stage_setting BLOCK_LIBS_$corner]]
  foreach lib $scene_libs($corner) {
    read_liberty $lib
  }
}
read_db [stage_setting IN_DB]
set ::clock_tree_built 1

foreach role {slow fast} {
  set_mode $role
  set ::env(SIGNOFF_ROLE) $role
  read_constraints
}
define_scene SS -mode slow -liberty $scene_libs(SS)
define_scene FF -mode fast -liberty $scene_libs(FF)

# ------------------------------------------------------------------------------
# Parasitics of the routed wires
# ------------------------------------------------------------------------------
# The swaps keep every footprint and pin, so the wires and this extraction stay
# valid throughout. finish.tcl extracts again after fill.
set spef [file rootname [stage_setting OUT_DB]].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef  $spef

# ------------------------------------------------------------------------------
# Cells by flavour
# ------------------------------------------------------------------------------
set block [ord::get_db_block]

proc report_flavours {label} {
  array set count {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      incr count($flavour)
    }
  }
  puts [format "flavours %-7s R %6d  L %5d  SL %5d" $label $count(R) $count(L) $count(SL)]
}

report_flavours before
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------------
# Candidates, most setup slack first
# ------------------------------------------------------------------------------
# The clock tree keeps its LVT buffers and clock gates. A cell's slack is the
# worst setup slack at its outputs, and a tie cell or an untimed one has none.
set margin      [stage_setting RECOVER_SETUP_MARGIN 75]
set setup_floor [expr {min($margin, [worst_slack -max])}]
set hold_floor  [worst_slack -min]
set db         [ord::get_db]

set candidates {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem flavour]} continue
  if {[string match ICG* $master]} continue
  if {[string match clkbuf* $name] || [string match cts* $name] || [string match *_clock_buffer $name]} continue
  if {[$db findMaster ${stem}R] eq "NULL"} continue
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack >= $setup_floor} {
    lappend candidates [list $inst $master ${stem}R $slack]
  }
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "swap candidates: [llength $candidates] with at least $setup_floor ps"

# ------------------------------------------------------------------------------
# Swaps
# ------------------------------------------------------------------------------
# Each swap is timed at once and taken back if setup at SS falls under the
# margin, or under the worst slack before the swaps where that is lower, or
# hold at FF under its value before the swaps.
set swapped 0
set undone  0
foreach candidate $candidates {
  lassign $candidate inst master rvt slack
  $inst swapMaster [$db findMaster $rvt]
  if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor} {
    $inst swapMaster [$db findMaster $master]
    incr undone
  } else {
    incr swapped
  }
}
puts "swapped to RVT: $swapped, taken back: $undone"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
report_flavours after
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes SS -digits 1
report_checks -path_delay min -scenes FF -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
