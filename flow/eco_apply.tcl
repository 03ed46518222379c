# =============================================================================
# eco_apply.tcl : rewire spare cells from a connection table
# =============================================================================

# Sourced by the ECO route stage on the open base database. Each line of the
# table connects one instance pin to a net: "@INSTANCE/PIN" names the net that
# the base gives that pin, any other name a new net, which must start with
# "eco_". Every "@" name is looked up before the first change, so a line may
# name a net that a later line takes a pin from. Nets that gain or lose a pin
# are left in ::eco_changed_nets.

set eco_block [ord::get_db_block]
set eco_table [stage_setting ECO_TABLE]
if {$eco_table eq ""} {
  error "eco: ECO_TABLE is not set"
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
set eco_rows {}
set handle [open $eco_table]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} {
    error "eco: $eco_table:$line_number: expected instance, pin and net"
  }
  lappend eco_rows [concat $line $line_number]
}
close $handle
if {![llength $eco_rows]} {
  error "eco: $eco_table holds no connection"
}

proc eco_iterm {inst_name pin where} {
  set inst [$::eco_block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: $where: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $where: $inst_name has no pin $pin"
  }
  return $iterm
}

# -----------------------------------------------------------------------------
# Nets of the base, looked up before any change
# -----------------------------------------------------------------------------
array set base_net {}
foreach row $eco_rows {
  lassign $row inst_name pin net_name line_number
  if {[string index $net_name 0] ne "@"} continue
  set reference [string range $net_name 1 end]
  set split [string last / $reference]
  set iterm [eco_iterm [string range $reference 0 [expr {$split - 1}]] \
    [string range $reference [expr {$split + 1}] end] "$eco_table:$line_number"]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $eco_table:$line_number: $reference has no net in the base"
  }
  set base_net($net_name) $net
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
set ::eco_changed_nets {}
proc eco_changed {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_changed_nets [$net getName]] < 0} {
    lappend ::eco_changed_nets [$net getName]
  }
}

set connections 0
foreach row $eco_rows {
  lassign $row inst_name pin net_name line_number
  set where "$eco_table:$line_number"
  set iterm [eco_iterm $inst_name $pin $where]
  if {[info exists base_net($net_name)]} {
    set net $base_net($net_name)
  } else {
    if {![string match eco_* $net_name]} {
      error "eco: $where: new net $net_name must start with eco_"
    }
    set net [$eco_block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $eco_block $net_name]
    }
  }

  # Spare cells and their tie nets are kept from repair in the base.
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  eco_changed $old
  eco_changed $net
  incr connections
  puts [format "eco: %-34s %-4s %s -> %s" $inst_name $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

# A net left with no pin goes.
foreach name $::eco_changed_nets {
  set net [$eco_block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    set ::eco_changed_nets [lsearch -all -inline -not -exact $::eco_changed_nets $name]
  }
}
puts "eco: $connections connections from $eco_table, [llength $::eco_changed_nets] nets changed"
