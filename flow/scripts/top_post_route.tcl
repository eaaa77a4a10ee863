# ==============================================================================
# top_post_route.tcl : repair on extracted parasitics after routing
# ==============================================================================

# The repairs before routing work on estimates, which left a few hold paths
# 1 to 2 ps short once extracted. The routed design is extracted, repaired
# with a small margin at both corners and routed again where it changed.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin 5 -hold_margin 5 \
  -extract_args [list -ext_model_file $rules]
