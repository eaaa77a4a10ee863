# ==============================================================================
# top_estimates_1_5.tcl : wire estimates that follow the extraction rules
# ==============================================================================

# The flow sources this file in every stage in place of the platform's wire
# values. With the rules read, the router's estimates foretell its
# extraction, so the tree builder no longer prices a long clock wire at
# four times its extracted delay. Scripts that would set a clock wire
# layer leave it alone while ::estimates_from_rules is set.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules -flow
set ::estimates_from_rules 1
