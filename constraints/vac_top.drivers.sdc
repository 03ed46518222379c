# =============================================================================
# vac_top.drivers.sdc : top port drivers for layout and sign-off
# =============================================================================

# Kept apart from the mode files, which the top's timing views are written
# from. A driver on clk there would count its delay into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
