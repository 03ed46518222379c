# =============================================================================
# scan_stitch.tcl : scan chains by clock branch and location
# =============================================================================

# Flops that share a clock net (one clock gate, or the ungated tree) form a
# branch. Branches are shared out west to east by their centre, in equal
# numbers of flops a chain, and a branch that straddles two chains is split by
# x. Each chain climbs through its western branches and comes down through its
# eastern ones, in bands inside each branch, so both of its ends lie near the
# south edge where the scan pins are. Where a chain changes branch, a lockup
# latch clocked by the launching branch holds the bit for half a cycle, which
# covers the skew between branches without hold buffers. A reset register
# never ends a chain, since the scan output would then carry the reset.

source flow/load.tcl
open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(2.16 * $dbu)}]

# scan_in and scan_out ports, in pairs
set chains    [stage_setting SCAN_CHAINS {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}]
set not_last  [stage_setting SCAN_NOT_LAST {*reset*}]
set lockup    [[ord::get_db] findMaster [stage_setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R]]
set reports   [stage_setting REPORTS]
file mkdir $reports

# -----------------------------------------------------------------------------
# Scan flops by clock branch
# -----------------------------------------------------------------------------
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend branches [$clock getName] [list $inst $x $y]
}

proc centre {flops index} {
  set sum 0
  foreach flop $flops {
    incr sum [lindex $flop $index]
  }
  expr {$sum / [llength $flops]}
}

proc serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == ($upward ? 0 : 1) ? $x : -$x}]
    lappend keyed [list $inst [expr {$upward ? $row : -$row}] $along]
  }
  lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }
}

set branch_order [lsort -integer -index 1 [lmap {clock flops} $branches {
  list $clock [centre $flops 1]
}]]

# -----------------------------------------------------------------------------
# Branches of each chain
# -----------------------------------------------------------------------------
set chain_count [expr {[llength $chains] / 2}]
set flop_count  0
dict for {clock flops} $branches {
  incr flop_count [llength $flops]
}
set chain_parts [lrepeat $chain_count {}]
set chain 0
set filled 0
foreach entry $branch_order {
  set flops [lsort -integer -index 1 [dict get $branches [lindex $entry 0]]]
  while {[llength $flops]} {
    set room [expr {($chain + 1) * $flop_count / $chain_count - $filled}]
    if {$room <= 0} {
      incr chain
      continue
    }
    set part [lrange $flops 0 [expr {$room - 1}]]
    set flops [lrange $flops $room end]
    lset chain_parts $chain [concat [lindex $chain_parts $chain] [list $part]]
    incr filled [llength $part]
    if {[llength $flops]} {
      incr chain
    }
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set latches     0
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-14s %-14s %8s  %s" chain in out flops last]
set crossings {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set parts [lindex $chain_parts $chain]
  set middle [centre [concat {*}$parts] 1]
  set climbing {}
  set falling {}
  foreach part $parts {
    if {[centre $part 1] < $middle} {
      lappend climbing [list $part [centre $part 2]]
    } else {
      lappend falling [list $part [centre $part 2]]
    }
  }
  set order {}
  foreach entry [lsort -integer -index 1 $climbing] {
    lappend order {*}[serpentine [lindex $entry 0] $band 1]
  }
  foreach entry [lsort -integer -decreasing -index 1 $falling] {
    lappend order {*}[serpentine [lindex $entry 0] $band 0]
  }

  # The last flop drives the output port in every mode, so the chain ends at
  # the flop of its last branch that lies nearest that port.
  lassign [lrange $chains [expr {2 * $chain}] [expr {2 * $chain + 1}]] in_port out_port
  set port_box [[$block findBTerm $out_port] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set last_clock [[[lindex $order end] findITerm CLK] getNet]
  set nearest [expr {[llength $order] - 1}]
  set nearest_distance inf
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[[$inst findITerm CLK] getNet] ne $last_clock} break
    if {[string match $not_last [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set order [concat [lreplace $order $nearest $nearest] [list [lindex $order $nearest]]]

  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [string match $not_last [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    incr tail -1
  }

  # ---------------------------------------------------------------------------
  # Wiring, with a lockup latch at each change of branch
  # ---------------------------------------------------------------------------
  set net [[$block findBTerm $in_port] getNet]
  set previous ""
  foreach inst $order {
    set clock [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock ne [[$previous findITerm CLK] getNet]} {
      set name scan_lockup_$latches
      set latch [odb::dbInst_create $block $lockup $name]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      lappend crossings [list $chain [$previous getName] [$inst getName] \
        [[[$previous findITerm CLK] getNet] getName] [$clock getName]]
      incr latches
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  # The RTL ties the scan output low: the tie cell gives way to the chain.
  set out_term [$block findBTerm $out_port]
  set tied_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $net
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied_net
    }
  }
  puts $report [format "%-6d %-14s %-14s %8d  %s" $chain $in_port $out_port [llength $order] \
    [[lindex $order end] getName]]
}
close $report
puts [exec cat $reports/scan_chains.txt]

# -----------------------------------------------------------------------------
# Branch changes
# -----------------------------------------------------------------------------
set report [open $reports/scan_lockups.txt w]
puts $report [format "%-6s %-28s %-28s %s" chain launch_clock capture_clock launch_flop]
foreach crossing $crossings {
  lassign $crossing chain from to from_clock to_clock
  puts $report [format "%-6d %-28s %-28s %s" $chain $from_clock $to_clock $from]
}
close $report
puts "scan branches: [dict size $branches], lockup latches: $latches"

save_stage
