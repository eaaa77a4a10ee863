# ==============================================================================
# Makefile : Crosswind-RTSA build targets
# ==============================================================================
# Tool commands live in tools/, whose README names the tool of each step.

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/top_flow.mk
include tools/equiv.mk
include mk/ci.mk
include mk/checks.mk

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------
# synth-channel   channel partition netlist
# synth-top       top netlist, with the partition as a black box
# place-channel   channel partition through global and detailed placement
# channel-views   partition LEF and Liberty views for the top
# place-top       top through global and detailed placement
# ci              the checks run on every landing

.PHONY: help
help:
	@echo "targets: synth-channel synth-top place-channel channel-views place-top ci"
