# ==============================================================================
# top_post_cts_1_5.tcl : groups balanced, chains along the tree, repairs
# ==============================================================================

source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] top_scan_order.tcl]
source [file join [file dirname [info script]] top_post_cts.tcl]

source [file join [file dirname [info script]] top_scan_enable.tcl]
