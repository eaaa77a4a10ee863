# ==============================================================================
# top_post_cts_1_6.tcl : the 1.5 steps with the chain ends retimed
# ==============================================================================

source [file join [file dirname [info script]] top_clock_balance.tcl]
source [file join [file dirname [info script]] top_scan_order.tcl]
source [file join [file dirname [info script]] top_scan_ends.tcl]
source [file join [file dirname [info script]] top_post_cts.tcl]
source [file join [file dirname [info script]] top_scan_enable.tcl]
