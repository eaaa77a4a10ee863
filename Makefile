# ==============================================================================
# Makefile : Crosswind-RTSA build targets
# ==============================================================================
# Tool commands live in tools/, whose README names the tool of each step.

.DEFAULT_GOAL := help

include tools/flow.mk

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------
# synth-channel   channel partition netlist
# synth-top       top netlist, with the partition as a black box
# place-channel   channel partition through global and detailed placement

.PHONY: help
help:
	@echo "targets: synth-channel synth-top place-channel"
