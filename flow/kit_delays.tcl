# =============================================================================
# kit_delays.tcl : kit delay figures behind the constraints
# =============================================================================

# Run with sta from the project root. The figures feed the SRAM derates and
# the lane port budgets, whose derivation is in the constraints document.

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set work    [expr {[info exists ::env(WORK)] ? $::env(WORK) : "build/kit_delays"}]
file mkdir $work

# -----------------------------------------------------------------------------
# Reference netlists
# -----------------------------------------------------------------------------
# chain: flop, inverters, NAND2, AO21, buffer, flop, the arcs of most lane
# logic. repeated: a flop driving six BUFx4 repeaters 50 um apart on M5.
set netlist [open $work/reference.v w]
puts $netlist {module chain (input clk, input d, input side, output q);
  wire l, n1, n2, n3, n4, n5, n6;
  DFFHQNx1_ASAP7_75t_R   launch  (.CLK(clk), .D(d),  .QN(l));
  INVx2_ASAP7_75t_R      inv1    (.A(l),  .Y(n1));
  NAND2x1_ASAP7_75t_R    nand1   (.A(n1), .B(side), .Y(n2));
  INVx2_ASAP7_75t_R      inv2    (.A(n2), .Y(n3));
  NAND2x1_ASAP7_75t_R    nand2   (.A(n3), .B(side), .Y(n4));
  AO21x1_ASAP7_75t_R     ao1     (.A1(n4), .A2(side), .B(l), .Y(n5));
  BUFx4_ASAP7_75t_R      buf1    (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R   capture (.CLK(clk), .D(n6), .QN(q));
endmodule
module repeated (input clk, input d, output q);
  wire [6:0] w;
  DFFHQNx1_ASAP7_75t_R   launch  (.CLK(clk), .D(d), .QN(w[0]));
  BUFx4_ASAP7_75t_R      rep1    (.A(w[0]), .Y(w[1]));
  BUFx4_ASAP7_75t_R      rep2    (.A(w[1]), .Y(w[2]));
  BUFx4_ASAP7_75t_R      rep3    (.A(w[2]), .Y(w[3]));
  BUFx4_ASAP7_75t_R      rep4    (.A(w[3]), .Y(w[4]));
  BUFx4_ASAP7_75t_R      rep5    (.A(w[4]), .Y(w[5]));
  BUFx4_ASAP7_75t_R      rep6    (.A(w[5]), .Y(w[6]));
  DFFHQNx1_ASAP7_75t_R   capture (.CLK(clk), .D(w[6]), .QN(q));
endmodule}
close $netlist

# -----------------------------------------------------------------------------
# Timing at one corner
# -----------------------------------------------------------------------------
# M5 from the platform's RC table: 0.0193 kohm/um and 0.1716 fF/um. A 50 um
# segment is 8.6 fF of load, and its Elmore delay (0.5 R C, 4.1 ps) is added
# by hand, since sta sees no wire resistance here.
set segment_um   50.0
set segment_ff   [expr {0.1716 * $segment_um}]
set segment_ps   [expr {0.5 * 0.0193 * $segment_um * $segment_ff}]

proc load_corner {lib_dir corner top} {
  sta::clear_sta
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  read_verilog $::work/reference.v
  link_design $top
  create_clock -name clk -period 1000 [get_ports clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_input_transition 20 [all_inputs]
}

proc arrival_ps {pin} {
  find_timing_paths -path_delay max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[[sta::vertex_worst_arrival_path $vertex max] arrival] * 1e12}]
}

foreach corner {SS TT FF} {
  load_corner $lib_dir $corner chain
  set_load 1 [get_nets *]
  set chain($corner) [arrival_ps capture/D]
  set clock_to_q($corner) [arrival_ps inv1/A]
  set path [lindex [find_timing_paths -to [get_pins capture/D] -path_delay max] 0]
  set setup($corner) [expr {(1000e-12 - [$path data_required_time]) * 1e12}]
  set path [lindex [find_timing_paths -to [get_pins capture/D] -path_delay min] 0]
  set hold($corner) [expr {[$path data_required_time] * 1e12}]

  load_corner $lib_dir $corner repeated
  set_load $segment_ff [get_nets {w[1] w[2] w[3] w[4] w[5]}]
  set first [arrival_ps rep2/A]
  set last  [arrival_ps capture/D]
  set per_100um($corner) [expr {($last - $first) / 5.0 * 2.0 + 2.0 * $segment_ps}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $work/kit_delays.txt w]
puts $report [format "%-6s %10s %10s %10s %10s %10s %14s" corner chain_ps ratio_tt clk_q_ps setup_ps hold_ps wire_ps_100um]
foreach corner {SS TT FF} {
  puts $report [format "%-6s %10.1f %10.3f %10.1f %10.1f %10.1f %14.1f" $corner $chain($corner) \
    [expr {$chain($corner) / $chain(TT)}] $clock_to_q($corner) $setup($corner) $hold($corner) \
    $per_100um($corner)]
}
close $report
puts [exec cat $work/kit_delays.txt]
