# ==============================================================================
# handoff_read_views.tcl : abstract and timing views read into the router
# ==============================================================================

source flow/load.tcl

set design [stage_setting DESIGN]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# One corner for each Liberty, named as its library (vac_top_SS has SS).
set corners [lmap lib [stage_setting LIBS] { lindex [split [file rootname [file tail $lib]] _] end }]
define_corners {*}$corners

read_lef $tech_lef
read_lef [stage_setting LEF]
foreach lib [stage_setting LIBS] corner $corners {
  read_liberty -corner $corner $lib
}

# ------------------------------------------------------------------------------
# Macro and its pins
# ------------------------------------------------------------------------------
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "[stage_setting LEF] holds no macro $design"
}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } elseif {[llength [$mterm getMPins]] == 0} {
    error "pin [$mterm getName] of $design has no shape"
  } else {
    lappend signals [$mterm getName]
  }
}
set signals [lsort $signals]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "HANDOFF macro %s %.3f x %.3f um, %d signal pins, supplies %s" $design \
  [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}] \
  [llength $signals] [lsort $supplies]]
puts "HANDOFF pins [join $signals { }]"
if {[lsort $supplies] ne {VDD VSS}} {
  error "$design has supply pins [lsort $supplies], not VDD and VSS"
}

# ------------------------------------------------------------------------------
# Timing cell of each corner against the macro
# ------------------------------------------------------------------------------
foreach lib [stage_setting LIBS] {
  set library [file rootname [file tail $lib]]
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    error "$lib holds no cell $library/$design"
  }
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  if {$pins ne $signals} {
    set missing [lmap name $signals { expr {$name in $pins ? [continue] : $name} }]
    set extra   [lmap name $pins { expr {$name in $signals ? [continue] : $name} }]
    error "$library/$design pins differ from the abstract: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
  set clocks [lmap pin [get_lib_pins -of_objects $cell] { expr {[get_property $pin is_clock] ? [get_name $pin] : [continue]} }]
  if {$clocks ne {clk}} {
    error "$library/$design has clock pins {$clocks}, not clk"
  }
  puts "HANDOFF liberty $library [llength $pins] pins, clock $clocks"
}
puts "HANDOFF done"
