# ==============================================================================
# config.mk : top level layout settings of release 1.6
# ==============================================================================
# Release 1.6 lays the top out again against the 1.6 partition with the
# settings of release 1.5 (flow/rtsa_top_1_5/config.mk), except where this
# file says.

include $(dir $(DESIGN_CONFIG))../rtsa_top_1_5/config.mk

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# After the 1.5 steps the chain ends are retimed, ahead of the hold repair
# (specification section 11).
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_post_cts_1_6.tcl

# The 1.6 partition's registers lie 203.8 to 229.3 ps behind its clock pin
# at SS, alone (check-clock-tree-channel), where the 1.4 partition's lay
# 209.2 to 228.7 ps. The groups' aim follows its latest register, from 440
# to 441 ps, so that they meet the partitions' latest register less 3 ps as
# before.
export GROUP_AIM = 441
