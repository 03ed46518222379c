# ==============================================================================
# eco_top_edit.tcl : route test edit of the top
# ==============================================================================

# The function is of no use. The edit gives the ECO route a new net across
# the packer, tie nets that lose their pin, a removed net and one moved pin.
set block [ord::get_db_block]

proc eco_iterm {inst pin} {
  set instance [[ord::get_db_block] findInst $inst]
  if {$instance eq "NULL"} {
    error "no instance $inst"
  }
  $instance findITerm $pin
}

# ------------------------------------------------------------------------------
# Bits 27 and 28 of lane 0's slots from an AND gate 22 um east
# ------------------------------------------------------------------------------
set driver [eco_iterm _13972_ Y]
set old    [$driver getNet]
set loads  [lmap iterm [$old getITerms] { expr {$iterm eq $driver ? [continue] : $iterm} }]

set slots [odb::dbNet_create $block eco_slots]
foreach iterm [concat [list $driver] $loads] {
  $iterm disconnect
  $iterm connect $slots
}
odb::dbNet_destroy $old

foreach slot {0 1 2 3} {
  foreach bit {27 28} {
    set d [eco_iterm "u_packer.g_lane\[0\].u_slots.g_slot\[$slot\].stored\[$bit\]\$_DFF_P_" D]
    $d disconnect
    $d connect $slots
  }
}

# ------------------------------------------------------------------------------
# One load moved to a neighbouring net
# ------------------------------------------------------------------------------
set load [eco_iterm _16696_ A2]
$load disconnect
$load connect [$block findNet _09337_]
