# ==============================================================================
# top_lane_abstract.tcl : lane abstract from the placed lane
# ==============================================================================

# Stands in for the routed lane's views where they are not built, as in a
# quick pass through the top's placement. The placed lane already has its
# final outline, pins and M6 supply pins, but no Liberty view.
source flow/load.tcl

read_lefs
read_db [stage_setting IN_DB]
file mkdir [file dirname [stage_setting OUT_LEF]]
write_abstract_lef -bloat_occupied_layers [stage_setting OUT_LEF]
