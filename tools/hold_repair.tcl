# =============================================================================
# hold_repair.tcl : hold repair settings of the layout tool
# =============================================================================
# -hold_missed_only is laypnr's own option of repair_timing. Without it the
# repair also pads ends that already meet the hold margin, against coupling
# and variation that sign-off does not judge: at the top's global routes that
# took 709 buffers to mend 5 ends.
set hold_options {-hold_missed_only}
