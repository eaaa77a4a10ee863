# ==============================================================================
# top_scan_order.tcl : the top's chains ordered along the built clock tree
# ==============================================================================
# The top's own chains are 16 to 19 (specification section 11).

set first_chain 16
set chain_count 4
source [file join [file dirname [info script]] scan_order.tcl]
