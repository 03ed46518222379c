# =============================================================================
# load.tcl : open a stage's design with views and constraints
# =============================================================================

source flow/kit.tcl

proc stage_setting {name {default ""}} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc read_lefs {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef [concat [macro_lefs [stage_setting MACROS]] [stage_setting BLOCK_LEFS]] {
    read_lef $lef
  }
}

proc read_libs {} {
  foreach lib [concat [kit_libs SS] [macro_libs [stage_setting MACROS]] [stage_setting BLOCK_LIBS]] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  foreach sdc [stage_setting SDC] {
    read_sdc $sdc
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  if {[stage_setting REPAIR_OPTIONS] ne ""} {
    source [stage_setting REPAIR_OPTIONS]
  }
}

# Every stage after the floorplan starts here. The database holds the LEF
# views already.
proc open_stage {} {
  read_libs
  read_db [stage_setting IN_DB]
  read_constraints
}

# The delay cells are barred again after the repair, so that setup repair and
# sizing never choose them.
proc repair_hold {} {
  global hold_delay_cells
  set delay_cells [stage_setting HOLD_DELAY_CELLS 0]
  if {$delay_cells} {
    unset_dont_use $hold_delay_cells
  }
  set hold_options {}
  if {[stage_setting HOLD_OPTIONS] ne ""} {
    source [stage_setting HOLD_OPTIONS]
  }
  repair_timing -hold -hold_margin [stage_setting HOLD_MARGIN] \
    -max_buffer_percent [stage_setting HOLD_BUFFER_PERCENT] {*}$hold_options
  if {$delay_cells} {
    set_dont_use $hold_delay_cells
  }
}

proc save_stage {} {
  set out [stage_setting OUT_DB]
  file mkdir [file dirname $out]
  write_db $out
}
