# ==============================================================================
# channel_grt_margin_1_4.tcl : hold margin of the repair on the global routes
# ==============================================================================
# Sourced ahead of global routing, so the repair that follows it keeps
# GRT_HOLD_MARGIN in hand (specification section 13.3).

set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
puts "global route: hold margin $::env(HOLD_SLACK_MARGIN) ps"
