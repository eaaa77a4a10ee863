# ==============================================================================
# partition_equiv.mk : a laid-out partition proved against its patched RTL
# ==============================================================================
# $(eval $(call partition_equiv,RELEASE,PREFIX)) makes equiv-channel-RELEASE
# and its failing case, for the final database of gds-channel-RELEASE
# (PREFIX_RESULTS) against the RTL files PREFIX_RTL, with the synthesis
# stages of PREFIX_SYNTH as hints and the job PREFIX_EQUIV_JOB, in
# PREFIX_EQUIV and PREFIX_EQUIV_BAD, each run held to PREFIX_EQUIV_WALL
# seconds and PREFIX_EQUIV_THREADS threads.

define partition_equiv
equiv-channel-$(1) equiv-channel-$(1)-bad: EQUIV_WALL = $$($(2)_EQUIV_WALL)
equiv-channel-$(1) equiv-channel-$(1)-bad: EQUIV_THREADS = $$($(2)_EQUIV_THREADS)

# ------------------------------------------------------------------------------
# From power-up
# ------------------------------------------------------------------------------
# Every tick of both clocks is compared, the first after power-up included.
# The register map of synthesis goes with the stages as hints, as for the
# ECO'd partition. Only exit 0 passes.
.PHONY: equiv-channel-$(1) equiv-channel-$(1)-bad
equiv-channel-$(1): gds-channel-$(1)
	$$(call if_changed,$$($(2)_BUILD)/stamps/equiv.sha,\
	  $$($(2)_RTL) $$($(2)_RESULTS)/6_final.odb $$($(2)_SYNTH)/stages/ladder.txt \
	  tools/equiv.mk tools/partition_equiv.mk tools/equiv_netlist.tcl $$($(2)_EQUIV_JOB) $$(EQUIV_RELATION),\
	  rm -rf $$($(2)_EQUIV) && mkdir -p $$($(2)_EQUIV)/in && \
	  $$(call equiv_reference,$$($(2)_EQUIV),rtsa_channel,$$($(2)_RTL),$$(CHANNEL_REF_LIBS)) && \
	  $$(call equiv_netlist,$$($(2)_EQUIV),$$($(2)_RESULTS)/6_final.odb,rtsa_channel) && \
	  cp -r $$($(2)_SYNTH)/stages $$($(2)_EQUIV)/in/stages && \
	  $$(PYTHON) $$(EQUIV_RELATION) --reference $$($(2)_EQUIV)/in/reference.v \
	    --ladder $$($(2)_EQUIV)/in/stages/ladder.txt --out $$($(2)_EQUIV)/in/relation.lec && \
	  $$(call equiv_job,$$($(2)_EQUIV),$$($(2)_EQUIV_JOB)) && \
	  $$(call equiv_run,$$($(2)_EQUIV)))

# One gate before u_regs.rdata[0] swapped in a copy of the proved netlist,
# which the checker must reject with exit 1.
equiv-channel-$(1)-bad: equiv-channel-$(1)
	$$(call equiv_bad,$$($(2)_EQUIV),$$($(2)_EQUIV_BAD),$$($(2)_EQUIV_JOB),relation.lec)
endef
