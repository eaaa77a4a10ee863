# ==============================================================================
# config.mk : top level layout settings of release 1.7
# ==============================================================================
# Release 1.7 lays the top out again with the settings of release 1.6
# (flow/rtsa_top_1_6/config.mk), except where this file says.

include $(dir $(DESIGN_CONFIG))../rtsa_top_1_6/config.mk

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# The register port's access words, reply word and answered flag have no
# reset, so no chain may end on one: its scan_out port would be unknown
# after reset in functional mode.
export SCAN_END_AVOID = u_cfg_if.hold_* u_cfg_if.reply_rdata* u_cfg_if.await_release*
