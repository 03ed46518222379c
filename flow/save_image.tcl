# =============================================================================
# save_image.tcl : layout picture from a DEF
# =============================================================================

source flow/load.tcl

read_lefs
read_def [stage_setting DEF]

save_image -resolution 0.1 [stage_setting IMAGE]
