# ==============================================================================
# eco_lane_reroute.tcl : reroute one lane net with no rewiring
# ==============================================================================

# Only the listed net changes, so timing must stay near the base's.
set eco_nets {_00001_}
