# ==============================================================================
# top_scan_enable.tcl : scan enable and test mode repaired with their wires
# ==============================================================================

# Both modes hold scan_en and test_mode by case analysis, and the router
# neither estimates nor extracts a constant net, so none of its repairs sees
# their slew. The sign-off command reads every wire, and found a test_mode
# buffer of the 1.5 top 349 ps at SS against the 320 ps limit (run r30). The
# nets are estimated and repaired here with the case analysis lifted, as in
# the partition, then it is restored.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
