# ==============================================================================
# scan_hops.tcl : clock arrivals and hold of every scan hop of the top
# ==============================================================================
# One session at one corner, as sign-off times it. For each scan input (SI)
# of a top register it writes the hop's launch (the register or port behind
# the buffers on the SI net), the buffers between them, the clock arrivals at
# launch and capture, the leaf clock buffers, the distance and the hold slack.
# A hop launched by a lockup latch names the register behind the latch as its
# source on the chain.
# The table is read by scripts/scan_hops.py.
#
# The layout and corner are read by probe_load.tcl (PROBE_* settings).
# HOPS_HOLD_UNCERTAINTY   hold uncertainty of the clock in ps, as constrained
# HOPS_OUT                table to write

source [file join [file dirname [info script]] probe_load.tcl]
foreach name {HOPS_HOLD_UNCERTAINTY HOPS_OUT} {
  probe_setting $name
}

set block [ord::get_db_block]

# The hold uncertainty of the clock, from the constraints (HOPS_HOLD_UNCERTAINTY
# in ps, as set there), so that the pessimism can be read off the required time.
set hold_uncertainty $::env(HOPS_HOLD_UNCERTAINTY)
set dbu [$block getDefUnits]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# Rising clock arrival at a clock pin, early or late, in ps. A pin that the
# clock does not reach fails the run.
proc clock_arrival {pin side} {
  global arrival_text
  set ::arrival_pin $pin
  uplevel #0 { with_output_to_variable arrival_text { report_arrival -digits 2 $::arrival_pin } }
  set text $arrival_text
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]: $text"
  }
  expr {$side eq "early" ? $early : $late}
}

# The instance that drives a clock pin's net, through nothing.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [[$other getInst] getName]
    }
  }
  return "-"
}

# The clock gate above a clock pin, through the tree's buffers, or the clock
# port for an ungated register.
proc clock_branch {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "-"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "ungated" : "-"}]
    }
    set inst [$driver getInst]
    set through [single_input $inst]
    if {$through eq ""} {
      return [$inst getName]
    }
    set iterm $through
  }
  return "-"
}

# The launch behind an input pin, through the one-input cells: its name, its
# pin and the cells passed. A port is its own pin.
proc walk_back {iterm} {
  set net [$iterm getNet]
  set buffers {}
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        error "[[$iterm getInst] getName]: net [$net getName] has no driver"
      }
      set port [[lindex $bterms 0] getName]
      return [list $port $port $buffers]
    }
    set source [$driver getInst]
    set through [single_input $source]
    if {$through ne "" && [[$source getMaster] getType] eq "CORE"
        && [$source findITerm CLK] eq "NULL"} {
      lappend buffers $source
      set net [$through getNet]
      continue
    }
    return [list [$source getName] [$source getName]/[[$driver getMTerm] getName] $buffers]
  }
  error "[[$iterm getInst] getName]: no launch within 64 cells"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# A cell with one signal input and one signal output is passed through.
proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Hops
# ------------------------------------------------------------------------------
set out [open $::env(HOPS_OUT) w]
puts $out [join {capture capture_cell launch launch_cell launch_pin source cells cell_names cell_masters
  launch_branch capture_branch launch_leaf capture_leaf distance_um launch_clock capture_clock crpr hold_time launch_pin_arrival data_arrival
  required slack} \t]

set hops 0
set tied 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  set capture [$inst getName]

  # Walk back from SI through the one-input cells to the launch.
  lassign [walk_back $si] launch launch_pin buffers

  # A lockup latch passes the chain on: the register behind its D input is
  # the hop's source on the chain.
  set source $launch
  set latch [$block findInst $launch]
  if {$latch ne "NULL" && [string match DLL* [[$latch getMaster] getName]]} {
    set source [lindex [walk_back [$latch findITerm D]] 0]
  }

  # A spare register's scan input is tied: it is no hop.
  set launch_inst [$block findInst $launch]
  if {$launch_inst ne "NULL" && [string match TIE* [[$launch_inst getMaster] getName]]} {
    incr tied
    continue
  }

  # Clock arrivals: early at the launch, late at the capture.
  set capture_clock [clock_arrival [get_pins $capture/CLK] late]
  set capture_leaf [clock_driver [$inst findITerm CLK]]
  set capture_branch [clock_branch [$inst findITerm CLK]]
  if {$launch_inst ne "NULL" && [$launch_inst findITerm CLK] ne "NULL"} {
    set launch_clock [clock_arrival [get_pins $launch/CLK] early]
    set launch_leaf [clock_driver [$launch_inst findITerm CLK]]
    set launch_branch [clock_branch [$launch_inst findITerm CLK]]
    lassign [centre $launch_inst] lx ly
    lassign [centre $inst] cx cy
    set distance [format %.2f [expr {(abs($lx - $cx) + abs($ly - $cy)) / $dbu}]]
  } else {
    set launch_clock -
    set launch_leaf -
    set launch_branch port
    set distance -
  }

  # Hold at the scan input.
  set ends [sta::find_timing_paths -path_delay min -to [get_pins $capture/SI] -group_path_count 1]
  if {[llength $ends] != 1} {
    error "$capture/SI: no hold check found"
  }
  set end [lindex $ends 0]
  set ps 1e12
  set arrival  [expr {[$end data_arrival_time] * $ps}]
  set required [expr {[$end data_required_time] * $ps}]
  set slack    [expr {[$end slack] * $ps}]
  set margin   [expr {[$end margin] * $ps}]
  set target   [expr {[$end target_clk_delay] * $ps}]
  set start    [expr {[[[$end path] start_path] arrival] * $ps}]
  if {abs($target - $capture_clock) > 0.02} {
    error "$capture: capture clock $target ps from the check, $capture_clock ps from its pin"
  }
  # Clock reconvergence pessimism, from the required time.
  set crpr [expr {$target + $::hold_uncertainty + $margin - $required}]

  set cells [lmap buffer $buffers { [$buffer getMaster] getName }]
  set launch_cell [expr {$launch_inst eq "NULL" ? "port" : [[$launch_inst getMaster] getName]}]
  puts $out [join [list $capture [[$inst getMaster] getName] $launch $launch_cell $launch_pin $source \
    [llength $buffers] [expr {[llength $cells] ? [join [lmap buffer $buffers { $buffer getName }] ,] : "-"}] \
    [expr {[llength $cells] ? [join $cells ,] : "-"}] $launch_branch $capture_branch $launch_leaf $capture_leaf \
    $distance $launch_clock $capture_clock [format %.2f $crpr] [format %.2f $margin] \
    [format %.2f $start] [format %.2f $arrival] [format %.2f $required] [format %.2f $slack]] \t]
  incr hops
}
close $out
puts "scan hops: $hops, tied scan inputs: $tied"
if {$hops == 0} {
  error "no scan input found in the layout"
}
