# ==============================================================================
# top_repair.tcl : setup repair of the placed top
# ==============================================================================

# The core reset, the register bus and the grid read data cross the die, and
# design repair alone leaves them up to 400 ps late. Setup is repaired on
# the placement's estimates before the cells are legalized.
estimate_parasitics -placement
repair_timing_helper -setup
