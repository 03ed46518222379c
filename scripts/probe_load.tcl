# ==============================================================================
# probe_load.tcl : a routed level at one corner, for the timing probes
# ==============================================================================
# Sourced by scan_hops.tcl and timing_probe.tcl. One session holds one corner,
# as sign-off times it.
#
# PROBE_DEF               routed layout
# PROBE_CORNER            SS, TT or FF: the kit's Liberty and the SRAM derates
# PROBE_BLOCK_LEFS        abstracts of the hardened blocks in the layout
# PROBE_BLOCK_LIBS        their timing views at the corner
# PROBE_SPEF              extracted parasitics of the corner
# PROBE_SDC               constraints, read in order
# PROBE_SWAP              optional: instance pattern and threshold flavour
#                         (R, L or SL); each matching cell takes that flavour
#                         of its master before timing, as a trial

proc probe_setting {name {required 1}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    if {$required} {
      error "[file tail [info script]]: $name is not set"
    }
    return ""
  }
  return $::env($name)
}

foreach name {PROBE_DEF PROBE_CORNER PROBE_SPEF PROBE_SDC} {
  probe_setting $name
}
set corner $::env(PROBE_CORNER)
if {![dict exists {SS slow TT typical FF fast} $corner]} {
  error "PROBE_CORNER is $corner, not SS, TT or FF"
}
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
source [file join [file dirname [info script]] .. flow kit.tcl]

suppress_message STA 1212
foreach lef [concat [list $tech_lef] $cell_lefs [macro_lefs $kit_macros] [probe_setting PROBE_BLOCK_LEFS 0]] {
  read_lef $lef
}
foreach lib [concat [kit_libs $corner] [macro_libs $kit_macros] [probe_setting PROBE_BLOCK_LIBS 0]] {
  read_liberty $lib
}
read_def $::env(PROBE_DEF)
# The extraction writes '/' as its divider, which the timer takes as it is.
set divider [lindex [exec grep -m1 DIVIDER $::env(PROBE_SPEF)] 1]
if {$divider ne "/"} {
  error "$::env(PROBE_SPEF): divider $divider, not /"
}
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PROBE_SDC) {
  read_sdc $sdc
}

# ------------------------------------------------------------------------------
# Threshold trial
# ------------------------------------------------------------------------------
# The flavours of one master share footprint and pins, so the wires and their
# parasitics stay as extracted.
set swap [probe_setting PROBE_SWAP 0]
if {$swap ne ""} {
  lassign $swap pattern flavour
  if {$flavour ni {R L SL}} {
    error "PROBE_SWAP: flavour $flavour is not R, L or SL"
  }
  set swapped 0
  foreach cell [get_cells $pattern] {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem from]} {
      error "PROBE_SWAP: [get_full_name $cell] ($master) has no flavour"
    }
    if {$from eq $flavour} continue
    replace_cell $cell [get_lib_cells */${stem}$flavour]
    incr swapped
  }
  if {$swapped == 0} {
    error "PROBE_SWAP: no cell of $pattern changed flavour"
  }
  puts "threshold trial: $swapped cells of $pattern to $flavour"
}
