# ==============================================================================
# top_pins.tcl : record and test pins west, token pins south
# ==============================================================================

set quarter_span "0-[format %.3f $half]"
set closed_span  "[format %.3f $half]-[format %.3f $side]"

# ------------------------------------------------------------------------------
# West edge of the south-west quarter
# ------------------------------------------------------------------------------
set west_ports [get_ports {clk rst_n in_* test_mode scan_en scan_in* scan_out* mbist_*}]
set_io_pin_constraint -pin_names $west_ports -region left:$quarter_span

# ------------------------------------------------------------------------------
# South edge of the south-west quarter
# ------------------------------------------------------------------------------
set_io_pin_constraint -pin_names [get_ports out_*] -region bottom:$quarter_span

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Release 1.0 fixed the pinout for the chip, so TOP_PIN_PLACES keeps each pin
# where that release put it. Without it, pins stand at least four tracks apart
# to leave the router room at the edge, and the rest of the outline stays
# closed, the notch edges above all.
if {[stage_setting TOP_PIN_PLACES] ne ""} {
  source [stage_setting TOP_PIN_PLACES]
} else {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks \
    -exclude left:$closed_span \
    -exclude bottom:$closed_span \
    -exclude top:* \
    -exclude right:*
}
