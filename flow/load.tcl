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

proc save_stage {} {
  set out [stage_setting OUT_DB]
  file mkdir [file dirname $out]
  write_db $out
}
