# ==============================================================================
# eco_lane_edit.tcl : route test edit of the lane
# ==============================================================================

# The function is of no use. The edit only gives the ECO route long wiring,
# tie nets that lose their pin, a removed net and one moved pin.
set block [ord::get_db_block]

proc eco_iterm {inst pin} {
  set instance [[ord::get_db_block] findInst $inst]
  if {$instance eq "NULL"} {
    error "no instance $inst"
  }
  $instance findITerm $pin
}

# ------------------------------------------------------------------------------
# Bit 7 of every entry from an AND gate 40 um east
# ------------------------------------------------------------------------------
set driver [eco_iterm _10526_ Y]
set old    [$driver getNet]
set loads  [lmap iterm [$old getITerms] { expr {$iterm eq $driver ? [continue] : $iterm} }]

set value7 [odb::dbNet_create $block eco_value7]
foreach iterm [concat [list $driver] $loads] {
  $iterm disconnect
  $iterm connect $value7
}
odb::dbNet_destroy $old

for {set entry 0} {$entry < 12} {incr entry} {
  set d [eco_iterm "u_fifo.g_entry\[$entry\].value\[7\]\$_DFF_P_" D]
  $d disconnect
  $d connect $value7
}

# ------------------------------------------------------------------------------
# One load moved to a neighbouring net
# ------------------------------------------------------------------------------
set from [$block findNet _05049_]
foreach iterm [$from getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
    $iterm connect [$block findNet _05046_]
  }
}
