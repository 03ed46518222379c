# ==============================================================================
# eco_edit.tcl : apply a rewiring edit and list its nets
# ==============================================================================

source flow/load.tcl

set start   [clock seconds]
set reports [stage_setting REPORTS]
file mkdir $reports

read_db [stage_setting IN_DB]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Connections before the edit
# ------------------------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set cells_before [llength [$block getInsts]]
set pins_before  [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
# The edit may also name nets in eco_nets, which are then rerouted whether or
# not their pins changed.
set eco_nets {}
source [stage_setting EDIT]

if {[llength [$block getInsts]] != $cells_before} {
  error "the edit added or removed cells, which a metal-only change must not do"
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------
# A net changes when it gains or loses a pin, is created or is removed. The
# wires of every changed net are destroyed, including those of a tie net that
# an input leaves.
set changed [dict create]
foreach name $eco_nets {
  dict set changed $name listed
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    dict set changed $name created
  } elseif {[dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name pins
  }
}
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} {
    dict set changed $name removed
  }
}

if {[dict size $changed] == 0} {
  error "the edit changed no net"
}

set list [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $list "$name removed 0"
    continue
  }
  if {[$net isSpecial]} {
    error "changed net $name is special, and its wiring is not rerouted here"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $list "$name [dict get $changed $name] [llength [net_pins $net]]"
}
close $list

# ------------------------------------------------------------------------------
# Patched design
# ------------------------------------------------------------------------------
write_def [stage_setting PATCHED_DEF]

set report [open $reports/edit.rpt w]
puts $report [format "%-28s %s" "edit script" [stage_setting EDIT]]
puts $report [format "%-28s %d" "nets changed" [dict size $changed]]
puts $report [format "%-28s %d s" "edit time" [expr {[clock seconds] - $start}]]
close $report
