# ==============================================================================
# top_post_cts_1_2.tcl : chains ordered along the tree, then SRAM clocks,
# port budgets and repair as in release 1.0
# ==============================================================================

source [file join [file dirname [info script]] top_scan_order.tcl]
source [file join [file dirname [info script]] top_post_cts.tcl]
