# ==============================================================================
# equiv_1_4.mk : 1.4 partition proved against the patched RTL
# ==============================================================================
# Included after equiv.mk, eco.mk, channel_1_4.mk, top_1_4.mk and
# partition_equiv.mk, whose steps, paths and stamps it uses.

R14_CH_EQUIV     := $(EQUIV_BUILD)/rtsa_channel_1_4
R14_CH_EQUIV_BAD := $(EQUIV_BUILD)/rtsa_channel_1_4_bad
R14_CH_EQUIV_JOB := tools/equiv_channel_1_4.yaml.in

# Each run is held to about 15 minutes and 6 threads.
R14_EQUIV_WALL    ?= 840
R14_EQUIV_THREADS ?= 6

R14_CH_EQUIV_WALL    = $(R14_EQUIV_WALL)
R14_CH_EQUIV_THREADS = $(R14_EQUIV_THREADS)
R14_CH_RTL           = $(ECO_CHANNEL_RTL)
R14_CH_SYNTH         = $(ECO_CHANNEL)/synth

$(eval $(call partition_equiv,1.4,R14_CH))
