# ==============================================================================
# timing_probe.tcl : slacks of chosen paths, as they stand and in a trial
# ==============================================================================
# The layout and corner are read by probe_load.tcl (PROBE_* settings), which
# also makes the threshold trial of PROBE_SWAP. Then:
#
# PROBE_DELAY     max (setup) or min (hold)
# PROBE_FROM      optional: an input port. Each endpoint in its fan-out is
#                 listed with the slack of its worst path from the port.
# PROBE_INSTS     optional: an instance pattern. The worst slack into the
#                 data pins of the matching registers and out of their clock
#                 pins is listed, with the count of each.
# PROBE_TO        optional: a pin. Each input port is listed with the slack
#                 of its worst path to the pin and the hold cells (hold*)
#                 on its net.
# PROBE_ZERO      optional: instances whose cell delay is set to zero (set_assigned_delay)
#                 before a second listing, as a trial of taking them off.
#                 "port" names the hold cells (hold*) on PROBE_FROM's net.
# PROBE_MOVE      optional: a one-input cell and a pin. The cell is taken off
#                 its net (its loads join its input's net) and put in front
#                 of the pin, before a second listing. The changed nets keep
#                 no wire parasitics, so the trial is an estimate.
# PROBE_OUT       table to write: label, endpoint, startpoint, slack in ps

source [file join [file dirname [info script]] probe_load.tcl]
set delay [probe_setting PROBE_DELAY]
if {$delay ni {min max}} {
  error "PROBE_DELAY is $delay, not min or max"
}
set from  [probe_setting PROBE_FROM 0]
set insts [probe_setting PROBE_INSTS 0]
set to    [probe_setting PROBE_TO 0]
set zero  [probe_setting PROBE_ZERO 0]
set move  [probe_setting PROBE_MOVE 0]
if {$from eq "" && $insts eq "" && $to eq ""} {
  error "timing_probe.tcl: none of PROBE_FROM, PROBE_INSTS and PROBE_TO is set"
}
if {$zero ne "" && $move ne ""} {
  error "timing_probe.tcl: PROBE_ZERO and PROBE_MOVE are two trials, set one"
}
set out [open [probe_setting PROBE_OUT] w]
puts $out [join {label endpoint startpoint slack_ps} \t]

proc worst {args} {
  set ends [sta::find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set start [get_full_name [[[$end path] start_path] pin]]
  list [get_full_name [$end pin]] $start [format %.2f [expr {[$end slack] * 1e12}]]
}

# Hold cells on the net of an input port.
proc port_hold_cells {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [[$iterm getInst] getName]
    if {[string match hold* $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc listing {label} {
  global out from insts to
  set rows 0
  if {$to ne ""} {
    set pin [get_pins $to]
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set name [$bterm getName]
      set row [worst -from [get_ports $name] -to $pin]
      if {$row eq ""} continue
      set cells [port_hold_cells $name]
      puts $out [join [list "$label, hold cells [expr {[llength $cells] ? [join $cells ,] : {none}}]" {*}$row] \t]
      incr rows
    }
  }
  if {$from ne ""} {
    set port [get_ports $from]
    set names [lmap pin [get_fanout -from $port -endpoints_only -flat] { get_full_name $pin }]
    foreach pin [lsort $names] {
      set row [worst -from $port -to [get_pins $pin]]
      if {$row eq ""} continue
      puts $out [join [list $label {*}$row] \t]
      incr rows
    }
  }
  if {$insts ne ""} {
    set cells [get_cells $insts]
    set data_pins [get_pins -of_objects $cells -filter "direction == input && name != CLK && name != SE && name != SI"]
    set clock_pins [get_pins -of_objects $cells -filter "name == CLK"]
    foreach {side pins} [list into $data_pins out_of $clock_pins] {
      set option [expr {$side eq "into" ? "-to" : "-from"}]
      set row [worst $option $pins]
      if {$row eq ""} {
        error "$label: no path $side the registers of $insts"
      }
      puts $out [join [list "$label $side ([llength $pins] pins)" {*}$row] \t]
      incr rows
    }
  }
  if {$rows == 0} {
    error "$label: no path found"
  }
}

if {$zero eq "port"} {
  if {$from eq ""} {
    error "PROBE_ZERO=port needs PROBE_FROM"
  }
  if {[[ord::get_db_block] findBTerm $from] eq "NULL"} {
    error "PROBE_FROM: no port $from"
  }
  set zero [port_hold_cells $from]
  if {![llength $zero]} {
    error "PROBE_ZERO=port: no hold cell on the net of $from"
  }
}

# The first listing is of the threshold trial where PROBE_SWAP made one.
listing [expr {$swap ne "" ? "trial [join $swap]" : "as_built"}]
if {$zero ne ""} {
  foreach name $zero {
    set cell [get_cells $name]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set_assigned_delay -cell -from $input -to $output 0
      }
    }
  }
  listing "without [join $zero ,]"
}
if {$move ne ""} {
  lassign $move name target
  set cell [get_cells $name]
  set inputs  [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "PROBE_MOVE: $name has not one input and one output"
  }
  set source_net [get_nets -of_objects $inputs]
  set cell_net   [get_nets -of_objects $outputs]
  set target_pin [get_pins $target]
  # Off its net: its loads join the net of its input.
  foreach load [get_pins -of_objects $cell_net -filter "direction == input"] {
    disconnect_pin $cell_net $load
    connect_pin $source_net $load
  }
  foreach port [get_ports -quiet -of_objects $cell_net] {
    error "PROBE_MOVE: $name drives port [get_full_name $port]"
  }
  # In front of the pin.
  set target_net [get_nets -of_objects $target_pin]
  disconnect_pin $source_net $inputs
  connect_pin $target_net $inputs
  disconnect_pin $target_net $target_pin
  connect_pin $cell_net $target_pin
  listing "$name moved to $target"
}
close $out
puts "timing probe written: [probe_setting PROBE_OUT]"
