# ==============================================================================
# post_cts.tcl : port budgets against the built clock tree
# ==============================================================================

# The port delays count from the mean arrival at the registers, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)

repair_timing_helper
detailed_placement
