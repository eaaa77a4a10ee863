# ==============================================================================
# channel_post_cts_1_4.tcl : chains ordered along the tree, then the 1.0 steps
# ==============================================================================
# The partition's chains are 0 to 3 (specification section 11). The repair
# after the tree keeps CTS_HOLD_MARGIN in hand.

set first_chain 0
set chain_count 4
source [file join [file dirname [info script]] scan_order.tcl]

set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_MARGIN)
source [file join [file dirname [info script]] post_cts.tcl]
