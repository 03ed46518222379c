# =============================================================================
# lane_cts.tcl : tree builder bounds of the layout tool
# =============================================================================
# -max_skew is laypnr's own option of clock_tree_synthesis. Without it the
# tree builder spends skew on timing; 50 ps is the bound it proposes for the
# lane's tree.
set tree_options {-max_skew 50}
