# ==============================================================================
# eco_top_cross_edit.tcl : route test edit of the top across lane 2
# ==============================================================================

# The top's test edit, with one more load on the new net in the channel
# between lanes 2 and 3, 98 um east of its driver with lane 2 between them.
source tests/cases/eco_top_edit.tcl

set load [eco_iterm _13192_ A]
$load disconnect
$load connect $slots
