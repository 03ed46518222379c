# =============================================================================
# top_cts.tcl : tree builder bounds of the layout tool, top
# =============================================================================
# -max_skew is laypnr's own option of clock_tree_synthesis. The bound covers
# the lanes' clock pins with the insertion delay of the lane's views. It is
# tighter than the lane's because sign-off holds the registers of the top's
# ports close to the mean clock arrival.
set tree_options {-max_skew 40}
