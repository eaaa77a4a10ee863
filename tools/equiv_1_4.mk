# ==============================================================================
# equiv_1_4.mk : 1.4 partition proved against the patched RTL
# ==============================================================================
# Included after equiv.mk, eco.mk, channel_1_4.mk and top_1_4.mk, whose
# steps, paths and stamps it uses.

R14_CH_EQUIV     := $(EQUIV_BUILD)/rtsa_channel_1_4
R14_CH_EQUIV_BAD := $(EQUIV_BUILD)/rtsa_channel_1_4_bad
R14_CH_EQUIV_JOB := tools/equiv_channel_1_4.yaml.in

# Each run is held to about 15 minutes and 6 threads.
R14_EQUIV_WALL    ?= 840
R14_EQUIV_THREADS ?= 6

equiv-channel-1.4 equiv-channel-1.4-bad: EQUIV_WALL = $(R14_EQUIV_WALL)
equiv-channel-1.4 equiv-channel-1.4-bad: EQUIV_THREADS = $(R14_EQUIV_THREADS)

# ------------------------------------------------------------------------------
# From power-up
# ------------------------------------------------------------------------------
# Every tick of both clocks is compared, the first after power-up included.
# The register map of synthesis goes with the stages as hints, as for the
# ECO'd partition. Only exit 0 passes.
.PHONY: equiv-channel-1.4 equiv-channel-1.4-bad
equiv-channel-1.4: gds-channel-1.4
	$(call if_changed,$(R14_CH_BUILD)/stamps/equiv.sha,\
	  $(ECO_CHANNEL_RTL) $(R14_CH_RESULTS)/6_final.odb $(ECO_CHANNEL)/synth/stages/ladder.txt \
	  tools/equiv.mk tools/equiv_1_4.mk tools/equiv_netlist.tcl $(R14_CH_EQUIV_JOB) $(EQUIV_RELATION),\
	  rm -rf $(R14_CH_EQUIV) && mkdir -p $(R14_CH_EQUIV)/in && \
	  $(call equiv_reference,$(R14_CH_EQUIV),rtsa_channel,$(ECO_CHANNEL_RTL),$(CHANNEL_REF_LIBS)) && \
	  $(call equiv_netlist,$(R14_CH_EQUIV),$(R14_CH_RESULTS)/6_final.odb,rtsa_channel) && \
	  cp -r $(ECO_CHANNEL)/synth/stages $(R14_CH_EQUIV)/in/stages && \
	  $(PYTHON) $(EQUIV_RELATION) --reference $(R14_CH_EQUIV)/in/reference.v \
	    --ladder $(R14_CH_EQUIV)/in/stages/ladder.txt --out $(R14_CH_EQUIV)/in/relation.lec && \
	  $(call equiv_job,$(R14_CH_EQUIV),$(R14_CH_EQUIV_JOB)) && \
	  $(call equiv_run,$(R14_CH_EQUIV)))

# One gate before u_regs.rdata[0] swapped in a copy of the proved netlist,
# which the checker must reject with exit 1.
equiv-channel-1.4-bad: equiv-channel-1.4
	$(call equiv_bad,$(R14_CH_EQUIV),$(R14_CH_EQUIV_BAD),$(R14_CH_EQUIV_JOB),relation.lec)
