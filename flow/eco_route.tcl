# ==============================================================================
# eco_route.tcl : route the changed nets around held wiring
# ==============================================================================

source flow/load.tcl

set start   [clock seconds]
set reports [stage_setting REPORTS]

# The session starts from the patched DEF, because a detailed route of the
# changed nets crashed when the design was opened from the database.
read_lefs
read_def [stage_setting PATCHED_DEF]
set block [ord::get_db_block]

set changed [dict create]
set list [open $reports/eco_nets.txt]
foreach line [split [string trim [read $list]] \n] {
  lassign $line name kind pins
  dict set changed $name $pins
}
close $list

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# A plain incremental route also moves neighbours and clock trunks, even with
# fixed wires. Every other net is therefore made special, with its shapes
# copied as special wires, so that the router sees them as fixed metal.
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held, [dict size $changed] changed"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The held wiring is only estimated as blocked capacity, so overflow here is
# reported and left to the detailed router to settle.
set layers [stage_setting ECO_LAYERS M2-M4]
lassign [split $layers -] bottom_layer top_layer
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers [stage_setting ROUTE_ADJUSTMENT 0.25]
global_route -guide_file $reports/eco_route.guide \
  -congestion_report_file $reports/eco_congestion.rpt -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
set drc_report $reports/eco_drc.rpt
file delete $drc_report
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $drc_report \
  -droute_end_iter      [stage_setting DETAIL_ROUTE_ITERATIONS 64] \
  -verbose 1

write_def [stage_setting ROUTED_DEF]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# A report that the router did not write or that cannot be read is a
# failure, as are remaining violations and a changed net of two pins or more
# left without wires.
if {![file exists $drc_report]} {
  error "the detailed router wrote no violation report"
}
set drc [open $drc_report]
set text [string trim [read $drc]]
close $drc
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && $text ne ""} {
  error "the violation report holds lines that are not understood"
}

set routed 0
set open {}
dict for {name pins} $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || $pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend open $name
  } else {
    incr routed
  }
}

set report [open $reports/route.rpt w]
puts $report [format "%-28s %s" "routing layers" $layers]
puts $report [format "%-28s %d" "nets held" $held]
puts $report [format "%-28s %d" "nets routed" $routed]
puts $report [format "%-28s %d" "nets left unrouted" [llength $open]]
puts $report [format "%-28s %d" "route violations" $violations]
puts $report [format "%-28s %d s" "route time" [expr {[clock seconds] - $start}]]
close $report

if {$violations > 0 || [llength $open] > 0} {
  error "eco route: $violations violations, unrouted: $open"
}
