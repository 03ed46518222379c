# ==============================================================================
# eco_finish.tcl : splice the new wiring, write views and time
# ==============================================================================

source flow/load.tcl

set start   [clock seconds]
set reports [stage_setting REPORTS]
set final   [file rootname [stage_setting OUT_DB]]

set changed [dict create]
set list [open $reports/eco_nets.txt]
foreach line [split [string trim [read $list]] \n] {
  lassign $line name kind pins
  dict set changed $name $pins
}
close $list

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------
# The routed scratch DEF holds every held net as special wiring, so only the
# changed nets' entries and the via definitions are taken from it. All else
# comes from the patched DEF.
proc def_sections {path names} {
  set vias {}
  set nets [dict create]
  set section ""
  set current ""
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(VIAS|NETS) } $line -> section]} {
      if {$section eq "VIAS"} {
        lappend vias $line
      }
      continue
    }
    if {[regexp {^END (VIAS|NETS)} $line]} {
      if {$section eq "VIAS"} {
        lappend vias $line
      }
      set section ""
      continue
    }
    if {$section eq "VIAS"} {
      lappend vias $line
    } elseif {$section eq "NETS"} {
      if {[regexp {^\s+- (\S+)} $line -> name]} {
        set current [expr {[dict exists $names $name] ? $name : ""}]
      }
      if {$current ne ""} {
        dict lappend nets $current $line
      }
    }
  }
  close $channel
  list $vias $nets
}

lassign [def_sections [stage_setting ROUTED_DEF] $changed] routed_vias routed_nets
foreach name [dict keys $changed] {
  if {[dict get $changed $name] > 0 && ![dict exists $routed_nets $name]} {
    error "changed net $name is missing from the routed DEF"
  }
}

set spliced  [file rootname [stage_setting ROUTED_DEF]]_spliced.def
set input    [open [stage_setting PATCHED_DEF]]
set output   [open $spliced w]
set section  ""
set skip     0
set replaced 0
while {[gets $input line] >= 0} {
  if {[regexp {^VIAS } $line]} {
    set section VIAS
    puts $output [join $routed_vias \n]
    continue
  }
  if {$section eq "VIAS"} {
    if {[regexp {^END VIAS} $line]} {
      set section ""
    }
    continue
  }
  if {[regexp {^NETS } $line]} {
    set section NETS
  } elseif {[regexp {^END NETS} $line]} {
    set section ""
  }
  if {$section eq "NETS" && [regexp {^\s+- (\S+)} $line -> name]} {
    set skip [dict exists $routed_nets $name]
    if {$skip} {
      puts $output [join [dict get $routed_nets $name] \n]
      incr replaced
    }
  }
  if {!$skip} {
    puts $output $line
  }
  if {$skip && [regexp {;\s*$} $line]} {
    set skip 0
  }
}
close $input
close $output

if {$replaced != [dict size $routed_nets]} {
  error "spliced $replaced of [dict size $routed_nets] nets"
}
puts "eco: spliced $replaced nets into $spliced"

# ------------------------------------------------------------------------------
# Design at every corner
# ------------------------------------------------------------------------------
define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib [concat [kit_libs $corner] [macro_libs [stage_setting MACROS]] [stage_setting BLOCK_LIBS_$corner]] {
    read_liberty -corner $corner $lib
  }
}
read_lefs
read_def $spliced
set ::clock_tree_built 1
read_constraints

proc slack_through {nets property} {
  set slacks [lmap pin [get_pins -quiet -of_objects $nets] { get_property $pin $property }]
  expr {[llength $slacks] ? [format "%.1f ps" [tcl::mathfunc::min {*}$slacks]] : "none"}
}

proc constrain_for {role} {
  set ::env(SIGNOFF_ROLE) $role
  foreach sdc [stage_setting SDC] {
    read_sdc $sdc
  }
}

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
save_stage
write_def     $final.def
write_verilog $final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
read_spef  $final.spef

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
# The worst paths through the changed nets are reported beside the worst of
# the design, because a change far from the critical paths leaves the latter.
set rewired [get_nets -quiet [lmap {name pins} $changed { expr {$pins > 1 ? $name : [continue]} }]]

constrain_for slow
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {[llength $rewired]} {
  report_checks -path_delay max -through $rewired -scenes SS -digits 1
}
set setup [sta::worst_slack -max]
set setup_through [slack_through $rewired slack_max]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]

constrain_for fast
report_worst_slack -min -digits 1
report_tns -min -digits 1
if {[llength $rewired]} {
  report_checks -path_delay min -through $rewired -scenes FF -digits 1
}
set hold [sta::worst_slack -min]
set hold_through [slack_through $rewired slack_min]

set report [open $reports/finish.rpt w]
puts $report [format "%-28s %.1f ps" "setup slack (SS)" $setup]
puts $report [format "%-28s %.1f ps" "hold slack (FF)" $hold]
puts $report [format "%-28s %s" "setup slack, changed nets" $setup_through]
puts $report [format "%-28s %s" "hold slack, changed nets" $hold_through]
puts $report [format "%-28s %d" "max slew violations" $slew_violations]
puts $report [format "%-28s %d" "max capacitance violations" $capacitance_violations]
puts $report [format "%-28s %d s" "finish time" [expr {[clock seconds] - $start}]]
close $report
