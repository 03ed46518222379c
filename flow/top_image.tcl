# ==============================================================================
# top_image.tcl : layout picture of the top from a DEF
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(TOP_CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# save_image needs the window system, which the viewer starts only inside
# gui::show, so the drawing commands go in as one script.
set picture [list \
  gui::set_display_controls "Nets/Power" visible false \; \
  gui::set_display_controls "Nets/Ground" visible false \; \
  gui::set_display_controls "Instances/Physical/*" visible false \; \
  save_image -resolution $::env(TOP_IMAGE_RESOLUTION) $::env(TOP_IMAGE_PNG)]
gui::show [join $picture " "] false
