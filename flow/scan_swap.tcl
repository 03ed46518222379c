# =============================================================================
# scan_swap.tcl : plain flops to their scan twins
# =============================================================================

# Every DFFHQN becomes the SDFH of the same drive and flavour, in place, and
# its SE joins the scan enable port. Until the flops are stitched by location
# after global placement, each SI is parked on the flop's own QN: an open SI
# would leave an unconstrained endpoint and an undriven pin, and one shared
# net would pull every flop towards a scan pin.

set block       [ord::get_db_block]
set enable_port [stage_setting SCAN_ENABLE scan_en]
set enable_net  [[$block findBTerm $enable_port] getNet]
array set twin  $scan_twins

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists twin($plain)]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $twin($plain)]

  # odb swaps masters only between cells of the same pins, so the flop is
  # rebuilt under its own name with its nets.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  set output [$scan_inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}_scan"]
  }
  [$scan_inst findITerm SI] connect [$output getNet]
  incr swapped
}
global_connect

set plain_left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
    incr plain_left
  }
}
puts "scan swap: $swapped flops swapped, $plain_left plain flops or latches left"
if {$plain_left} {
  error "scan swap: flops without a scan twin remain"
}
