# ==============================================================================
# channel_post_route_1_4.tcl : repair on extracted parasitics after routing
# ==============================================================================
# The repairs before routing work on estimates. The routed partition is
# extracted, repaired at both corners with ROUTED_HOLD_MARGIN in hand for
# hold and 5 ps for setup, as the top, and routed again where it changed
# (specification section 13.3). Slew and capacitance keep the flow's
# margins, since a pin repaired just to the limit here read up to 5% over it
# in the sign-off command's extraction.

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin 5 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
  -extract_args [list -ext_model_file $rules]
