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

# ------------------------------------------------------------------------------
# Scan enable and test mode
# ------------------------------------------------------------------------------
# Both modes hold scan_en and test_mode by case analysis, and the wires of a
# constant net are neither estimated nor extracted, so no repair of the flow
# sees their slew. The sign-off command reads every wire, and found the
# scan_en tree up to 335.5 ps at SS against the 320 ps limit once a gate copy
# hung a 64 um branch on it. The nets are estimated and repaired here with
# the case analysis lifted, then it is restored.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
