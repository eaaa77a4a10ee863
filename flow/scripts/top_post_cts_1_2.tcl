# ==============================================================================
# top_post_cts_1_2.tcl : chains ordered along the tree, then the 1.0 steps
# ==============================================================================

source [file join [file dirname [info script]] top_scan_order.tcl]
source [file join [file dirname [info script]] top_post_cts.tcl]
