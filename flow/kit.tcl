# =============================================================================
# kit.tcl : ASAP7 views, libraries and cell choices
# =============================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                                                           : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------
# RVT first, so that it sets units and gives the default flops, clock buffers
# and taps. SLVT is allowed but is held under 28% of the instances.
set kit_flavours {R L SL}

# -----------------------------------------------------------------------------
# Standard cell Liberty, by corner (SS, TT or FF)
# -----------------------------------------------------------------------------
proc kit_libs {corner} {
  global lib_dir kit_flavours
  set libs {}
  foreach flavour $kit_flavours {
    set vt ${flavour}VT
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $kit_flavours { string cat $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]

# SRAMs have a typical view only, which serves every corner under the
# derates of the constraints.
set kit_macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
proc macro_lefs {names} { lmap name $names { string cat $::lef_dir/$name.lef } }
proc macro_libs {names} { lmap name $names { string cat $::lib_dir/$name.lib } }

# -----------------------------------------------------------------------------
# Cell choices
# -----------------------------------------------------------------------------
# Flops without a scan twin are barred, because every flop is swapped to an
# SDFH cell after the floorplan. The fractional-drive cells are barred as in
# the platform, since their pins crowd M1 and M2.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL* ICG*
}

# The delay cells fall under the bar above. Hold repair alone may take them,
# when HOLD_DELAY_CELLS is 1.
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set tie_low_cell  TIELOx1_ASAP7_75t_R
set port_driver   BUFx4_ASAP7_75t_R

# plain flop to its scan twin, pins CLK D QN kept, SE SI added
set scan_twins {
  DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R  SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R  SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L  SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L  SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
