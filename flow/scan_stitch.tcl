# =============================================================================
# scan_stitch.tcl : scan chains by location
# =============================================================================

# The scan flops are shared out in equal numbers over stripes of the core,
# one stripe a chain, west to east. In each stripe the chain climbs the west
# half in bands and comes down the east half, so both of its ends lie near
# the south edge where the scan pins are. A reset register never ends a
# chain, since the scan output would then carry the reset.

source flow/load.tcl
open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band  [expr {round(2.16 * $dbu)}]

# scan_in and scan_out ports, in pairs
set chains    [stage_setting SCAN_CHAINS {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}]
set not_last  [stage_setting SCAN_NOT_LAST {*reset*}]
set reports   [stage_setting REPORTS]
file mkdir $reports

# -----------------------------------------------------------------------------
# Scan flops, by location
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]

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

set chain_count [expr {[llength $chains] / 2}]
set flop_count  [llength $flops]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-14s %-14s %8s  %s" chain in out flops last]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first  [expr {$chain * $flop_count / $chain_count}]
  set last   [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set half   [expr {[llength $stripe] / 2}]
  set order  [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
                     [serpentine [lrange $stripe $half end] $band 0]]

  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [string match $not_last [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    incr tail -1
  }

  # ---------------------------------------------------------------------------
  # Wiring
  # ---------------------------------------------------------------------------
  lassign [lrange $chains [expr {2 * $chain}] [expr {2 * $chain + 1}]] in_port out_port
  set net [[$block findBTerm $in_port] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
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

save_stage
