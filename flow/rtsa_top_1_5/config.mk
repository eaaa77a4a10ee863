# ==============================================================================
# config.mk : top level layout settings of release 1.5
# ==============================================================================
# Release 1.5 lays the top out again from its floorplan against the 1.4
# partition, with the settings of release 1.2 (flow/rtsa_top_1_2/config.mk)
# except where this file says.

include $(dir $(DESIGN_CONFIG))../rtsa_top_1_2/config.mk

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The functional constraints with their 1.4 addendum, joined into one file by
# the make rules, which name it in TOP_FUNC_SDC.
export SDC_FILE        = $(TOP_FUNC_SDC)
export TOP_CONSTRAINTS = $(TOP_FUNC_SDC)

# ------------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------------
# Every stage estimates wires from the extraction rules (run r30).
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/tools/top_estimates_1_5.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The trunk as before, and the top's sinks in groups on a delay line of
# DELAY_STAGES buffers, each from stage GROUP_TAP at first. After the tree
# each group moves to the stage that brings its latest register to
# GROUP_AIM at the slow corner, the partitions' latest register less 3 ps.
# The partitions' registers lie 201.9 to 221.5 ps behind their clock pins
# (the released partition, by the flat clock tree check), which the trunk
# reaches at 221.9 ps on extracted wires. The estimate of the tree's stage
# reads the trunk 30 ps early (run r30), so the aim is given here.
export PRE_CTS_TCL       = $(FLOW_SCRIPTS)/top_cts_1_5.tcl
export POST_CTS_TCL      = $(FLOW_SCRIPTS)/top_post_cts_1_5.tcl
export TRUNK_ROUTING_TCL = $(PROJECT_ROOT)/tools/top_trunk_routing_1_5.tcl
export DELAY_STAGES      = 28
export GROUP_TAP         = 8
export GROUP_AIM         = 440
