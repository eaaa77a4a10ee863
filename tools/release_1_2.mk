# ==============================================================================
# release_1_2.mk : the top of release 1.2, laid out again from the 1.1 netlist
# ==============================================================================
# Included after eco.mk. The top's stages of top_flow.mk run again in a make
# of their own, on the 1.1 top netlist (the patched RTL synthesized) and the
# 1.1 partition views, with the 1.2 layout settings, in build/top_1_2. The
# 1.0 and 1.1 builds are not touched.

R12_BUILD   := build/top_1_2
R12_CONFIG  := flow/rtsa_top_1_2/config.mk
R12_RESULTS := $(R12_BUILD)/layout/results/asap7/rtsa_top/base
R12_REPORTS := $(R12_BUILD)/layout/reports/asap7/rtsa_top/base
R12_VIEWS   := $(R12_BUILD)/partition

# The pins are those of the routed 1.1 top, so its DEF is an input of the
# placement.
R12_RELEASED_DEF := $(ECO_TOP_RESULTS)/6_final.def
export RELEASED_TOP_DEF := $(abspath $(R12_RELEASED_DEF))

R12_MAKE = $(MAKE) --no-print-directory \
  TOP_BUILD=$(R12_BUILD) TOP_CONFIG=$(R12_CONFIG) \
  TOP_NETLIST=$(ECO_TOP_NETLIST) TOP_SYNTH_TARGET=eco-synth-top \
  TOP_CHANNEL_VIEWS=$(R12_VIEWS) TOP_VIEW_TARGET=r12-partition-views \
  TOP_HOOKS="$(TOP_HOOKS) flow/rtsa_top/config.mk flow/scripts/top_pins_released.tcl $(R12_RELEASED_DEF)" \
  TOP_CTS_SCRIPTS="$(R12_CTS_SCRIPTS)"

R12_CTS_SCRIPTS = flow/rtsa_top/config.mk $(addprefix flow/scripts/,top_cts.tcl clock_cells.tcl top_post_cts_1_2.tcl scan_order.tcl \
  top_scan_order.tcl top_post_cts.tcl top_clock_report.tcl)

# The 1.1 partition views, copied in one go as for the other tops
.PHONY: r12-partition-views
r12-partition-views: eco-partition-views
	$(call if_changed,$(R12_BUILD)/stamps/partition-views.sha,\
	  $(addprefix $(ECO_PARTITION_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib),\
	  mkdir -p $(R12_VIEWS) && \
	  cp $(addprefix $(ECO_PARTITION_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib) $(R12_VIEWS)/ && \
	  echo "rtsa_channel 1.1 views for the 1.2 top: $(R12_VIEWS)")

.PHONY: place-top-1.2 cts-top-1.2 route-top-1.2 gds-top-1.2
place-top-1.2 cts-top-1.2 route-top-1.2 gds-top-1.2: eco-top
	@$(R12_MAKE) $(@:-1.2=)

.PHONY: views-top-1.2 handoff-sdc-top-1.2
views-top-1.2 handoff-sdc-top-1.2: eco-top
	@$(R12_MAKE) $(@:-1.2=)

R12_TOP_VIEWS := $(R12_BUILD)/top_views
R12_SDC_OUT   := $(R12_BUILD)/handoff_sdc

# ------------------------------------------------------------------------------
# Project checks on the release 1.2 layouts
# ------------------------------------------------------------------------------
# The 1.1 partition with the 1.2 top. The top's hold buffers are held to the
# release's own budgets: 3.0% in all and 0.5% on scan links.
R12_CHECKS = CHANNEL_FINAL_NETLIST=$(ECO_CHANNEL_RESULTS)/6_final.v \
  CHANNEL_FINAL_DEF=$(ECO_CHANNEL_RESULTS)/6_final.def CHANNEL_FINAL_SPEF=$(ECO_CHANNEL_RESULTS)/6_final.spef \
  TOP_FINAL_NETLIST=$(R12_RESULTS)/6_final.v TOP_FINAL_DEF=$(R12_RESULTS)/6_final.def \
  TOP_FINAL_SPEF=$(R12_RESULTS)/6_final.spef TOP_OWN_VIEWS=$(R12_TOP_VIEWS) \
  RESET_RTL="$(wildcard tb/models/*.sv) $(ECO_TOP_RTL)" CHECKS_OUT=build/own_checks_1_2 \
  TOP_OWN_CHAIN_FLOPS=1350,1350,1350,1348 HOLD_TOP_BUDGETS="--budget 3 --class-budget scan=0.5"

# The floorplan rules are checked on the placed 1.2 top as well.
.PHONY: checks-1.2
checks-1.2:
	@$(MAKE) --no-print-directory checks $(R12_CHECKS); checks=$$?; \
	$(MAKE) --no-print-directory check-floorplan-top TOP_PLACED_DEF=$(R12_RESULTS)/3_place.def \
	  TOP_CONFIG=$(R12_CONFIG) TOP_NETLIST=$(ECO_TOP_NETLIST) TOP_CHANNEL_VIEWS=$(R12_VIEWS); floorplan=$$?; \
	test $$checks -eq 0 -a $$floorplan -eq 0

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The routed 1.2 top, and the hold buffers of the 1.1 and 1.2 tops marked.
define hold_picture
QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$1 CHANNEL_LEF=$2 PICTURE=$(abspath $3) \
  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/hold_picture.tcl > $3.log 2>&1 \
  || { tail -5 $3.log; false; }
endef

.PHONY: pictures-1.2
pictures-1.2: gds-top-1.2
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(R12_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(R12_VIEWS)/rtsa_channel.lef PICTURE=$(abspath $(R12_BUILD))/routed.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl > $(R12_BUILD)/picture.log 2>&1
	$(call hold_picture,$(ECO_TOP_RESULTS)/6_final.def,$(ECO_PARTITION_VIEWS)/rtsa_channel.lef,$(R12_BUILD)/hold_buffers_1_1.png)
	$(call hold_picture,$(R12_RESULTS)/6_final.def,$(R12_VIEWS)/rtsa_channel.lef,$(R12_BUILD)/hold_buffers_1_2.png)
	@grep -h "^hold picture" $(R12_BUILD)/hold_buffers_1_*.png.log
	@echo "pictures: $(R12_BUILD)/routed.png $(R12_BUILD)/hold_buffers_1_1.png $(R12_BUILD)/hold_buffers_1_2.png"

# ------------------------------------------------------------------------------
# Hold buffer diagnosis
# ------------------------------------------------------------------------------
# Every scan link and every pin that a hold buffer drives, one layout session
# for each mode and corner: as built with extracted wires, and with the hold
# buffers taken out and the wires estimated from placement. The tables come
# from scripts/hold_diagnosis.py.
#   $(call hold_diagnosis,LEVEL,DB,PARTITION_VIEWS,FOLDER)
define hold_diagnosis
rm -rf $4 && mkdir -p $4 && \
for mode in func shift; do for corner in SS TT FF; do for wires in extract unbuffered; do \
  DIAG_LEVEL=$1 DIAG_CORNER=$$corner DIAG_MODE=$$mode DIAG_PARASITICS=$$wires \
  DIAG_SDC=constraints/$1.$$mode.sdc DIAG_OUT=$4/$${mode}_$${corner}_$$wires.tsv \
  PARTITION_VIEWS=$3 TOP_DB=$2 FLOW_HOME=$(FLOW_HOME) \
  $(LAYOUT) -threads $(THREADS) -exit flow/scripts/hold_diagnosis.tcl > $4/$${mode}_$${corner}_$$wires.log 2>&1 \
    || { tail -5 $4/$${mode}_$${corner}_$$wires.log; exit 1; }; \
done; done; done && \
$(PYTHON) scripts/hold_diagnosis.py --folder $4 > $4/links.txt && head -20 $4/links.txt
endef

.PHONY: hold-diagnosis-1.1 hold-diagnosis-1.2 hold-diagnosis-channel
hold-diagnosis-1.1: eco-top
	$(call hold_diagnosis,rtsa_top,$(ECO_TOP_RESULTS)/6_final.odb,$(ECO_PARTITION_VIEWS),build/hold_diagnosis/rtsa_top_1_1)

hold-diagnosis-1.2: gds-top-1.2
	$(call hold_diagnosis,rtsa_top,$(R12_RESULTS)/6_final.odb,$(R12_VIEWS),build/hold_diagnosis/rtsa_top_1_2)

hold-diagnosis-channel: eco-channel
	$(call hold_diagnosis,rtsa_channel,$(ECO_CHANNEL_RESULTS)/6_final.odb,,build/hold_diagnosis/rtsa_channel_1_1)
