# ==============================================================================
# channel_1_4.mk : the partition of release 1.4, laid out again
# ==============================================================================
# Included after flow.mk, handoff.mk, eco.mk and partition_layout.mk. The
# partition's netlist of releases 1.1 to 1.3 (the patched RTL synthesized,
# eco-synth-channel) goes through every layout stage again with the 1.4
# settings, in build/channel_1_4. The 1.0 to 1.3 builds are not touched.

R14_CH_BUILD   := build/channel_1_4
R14_CH_CONFIG  := flow/rtsa_channel_1_4/config.mk
# The pins are those of the routed 1.1 partition, kept in the settings'
# folder, so that the layout does not wait for that partition.
# check-released-pins-1.4 holds the copy to the routed 1.1 DEF.
R14_CH_RELEASED_PINS := $(dir $(R14_CH_CONFIG))released_pins.def

R14_CH_NETLIST       := $(ECO_CHANNEL_NETLIST)
R14_CH_SYNTH_TARGET  := eco-synth-channel

R14_CH_SCRIPTS = $(CHANNEL_CONFIG) $(R14_CH_CONFIG) $(CHANNEL_SCRIPTS) \
  $(addprefix flow/scripts/,top_pins_released.tcl scan_stitch_supplied.tcl)
R14_CH_CTS_SCRIPTS = $(R14_CH_SCRIPTS) \
  $(addprefix flow/scripts/,scan_order.tcl channel_post_cts_1_4.tcl)
R14_CH_ROUTE_SCRIPTS = $(R14_CH_SCRIPTS) \
  $(addprefix flow/scripts/,channel_grt_margin_1_4.tcl) tools/channel_post_route_1_4.tcl

$(eval $(call partition_layout,1.4,R14_CH))

# ------------------------------------------------------------------------------
# Released pins
# ------------------------------------------------------------------------------
# The committed pins must equal those of the routed 1.1 partition. The
# failing case compares them with the top's pins.
.PHONY: check-released-pins-1.4 check-released-pins-bad
check-released-pins-1.4: eco-channel
	$(PYTHON) scripts/released_pins.py --def $(ECO_CHANNEL_RESULTS)/6_final.def \
	  --source "the routed release 1.1 partition" --check $(R14_CH_RELEASED_PINS)

check-released-pins-bad:
	@$(PYTHON) scripts/released_pins.py --def tests/cases/floorplan_bad/rtsa_top.def \
	  --source "the routed release 1.1 partition" --check $(R14_CH_RELEASED_PINS); status=$$?; \
	if [ $$status -eq 1 ]; then echo "other pins rejected as expected"; else echo "other pins: exit $$status"; exit 1; fi
