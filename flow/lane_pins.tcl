# =============================================================================
# lane_pins.tcl : every lane pin on the south edge, by function
# =============================================================================

# West to east: records in, the clock and reset in the middle, tokens out,
# then test. The top's strip under the lane reaches them on M5. Groups are
# spread over the edge with a gap between them, and each pin sits on an M5
# track.

set groups {
  {rec_valid rec_cfg rec_sid[*] rec_data[*] rec_credit}
  {clk rst_n}
  {tok_credit tok_valid tok_words[*] tok_data[*]}
  {test_mode scan_en scan_in[*] scan_out[*] mbist_mode mbist_start mbist_done mbist_fail[*]}
}
set groups [lmap group $groups {
  concat {*}[lmap pattern $group { lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }] }]
}]

set die        [$block getDieArea]
set die_xl     [expr {double([$die xMin]) / $dbu}]
set die_xh     [expr {double([$die xMax]) / $dbu}]
set die_yl     [expr {double([$die yMin]) / $dbu}]
set track      0.048
set track_0    0.012
set edge_gap   2.0
set group_gap  2.0

set pin_count 0
foreach group $groups {
  incr pin_count [llength $group]
}
set span  [expr {$die_xh - $die_xl - 2 * $edge_gap - ([llength $groups] - 1) * $group_gap}]
set step  [expr {$span / ($pin_count - 1)}]
if {$step < 3 * $track} {
  error "lane pins: $pin_count pins leave [format %.3f $step] um apiece on the south edge"
}

set x [expr {$die_xl + $edge_gap}]
foreach group $groups {
  foreach name $group {
    set on_track [expr {$track_0 + $track * round(($x - $track_0) / $track)}]
    place_pin -pin_name $name -layer M5 -location [list $on_track $die_yl] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  set x [expr {$x + $group_gap}]
}
set placed_ports [llength [concat {*}$groups]]
if {$placed_ports != [llength [get_ports *]]} {
  error "lane pins: [expr {[llength [get_ports *]] - $placed_ports}] ports have no place on the edge"
}
