# ==============================================================================
# handoff_abstract.tcl : top abstract with its supply pins on M9
# ==============================================================================

source flow/load.tcl

read_db [stage_setting IN_DB]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
# The top's grid defines no pins, so the abstract would give every shape of
# VDD and VSS down to M1 as pin. The bumps land on M9, so each M9 strap
# becomes a pin here instead. The database on disk keeps no such pins.
foreach {name use} {VDD POWER VSS GROUND} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $use
  $bterm setIoType INOUT

  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps == 0} {
    error "$name has no M9 strap to give as pin"
  }
  puts "HANDOFF supply_pins $name $straps"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer in use is closed over the die, so the chip reaches the block
# only at its pins.
set out [stage_setting OUT_LEF]
file mkdir [file dirname $out]
write_abstract_lef -bloat_occupied_layers $out
puts "HANDOFF done"
