# ==============================================================================
# dump_cells.tcl : instances and nets for the cell accounting
# ==============================================================================

source flow/load.tcl
read_db [stage_setting IN_DB]

set block [ord::get_db_block]
set out [open [stage_setting OUT_TABLE] w]

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]:[$iterm getIoType]"
  }
  lassign [$inst getLocation] x y
  puts $out [join [list I [$inst getName] [$master getName] [$master getType] $x $y {*}$pins] "\t"]
}

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports "[$bterm getName]:[$bterm getIoType]"
  }
  puts $out [join [list N [$net getName] $length [$net getSigType] {*}$ports] "\t"]
}
close $out
