# =============================================================================
# top_repair.tcl : repair settings of the layout tool, top
# =============================================================================
# set_signoff_parts is laypnr's own command, kept in the database. Without it
# laypnr's repair_design cures crosstalk on every net into or over a hardened
# block (RSZ-9972), which no sign-off limit asks for: in run 06 that took
# 4,967 buffers on nets that met timing by 17.8 ps before the repair.
set_signoff_parts -noise_cures 0
