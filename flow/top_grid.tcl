# ==============================================================================
# top_grid.tcl : top power grid, M1 rails to M9
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cells and the whole L
# ------------------------------------------------------------------------------
# M8 and M9 are at their widest on a 6 um pitch. The bumps of one rail stand
# 70 um apart on the diagonal and M9 has 0.4 ohm a square, so a thinner mesh
# spends most of the top's share of the static drop.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -pitch 5.4  -offset 0.300 -spacing 0.072
add_pdn_stripe -grid top -layer M6 -width 0.288 -pitch 5.4  -offset 0.513 -spacing 0.096
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0   -spacing 0.544
add_pdn_stripe -grid top -layer M8 -width 2.0   -pitch 6.0  -offset 2.0   -spacing 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -pitch 6.0  -offset 2.0   -spacing 1.0

# The cut pitches keep the via arrays of M6 to M7 and M8 to M9 within the
# kit's cut spacing, which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# The top's M7 straps cross each lane's M6 supply pins.
define_pdn_grid -name lanes -macro -cells vac_lane -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# Staging banks
# ------------------------------------------------------------------------------
# The top's M5 straps cross each bank's M4 supply pins.
define_pdn_grid -name banks -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
