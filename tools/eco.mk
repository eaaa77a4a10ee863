# ==============================================================================
# eco.mk : release 1.1 functional ECO on the routed 1.0 databases
# ==============================================================================
# Included after flow.mk, top_flow.mk and handoff.mk. The 1.0 stages above
# stay as they are; these rules start from their routed databases.

ECO_BUILD   := build/eco
ECO_SOURCE  := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FLOWS   := flow/scripts/eco.tcl scripts/eco_patch.py scripts/netlist.py tools/eco.mk

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# A copy of the RTL, the testbench and the design descriptions with the
# patches applied. The copied design descriptions name the copy's files.
ECO_SOURCE_INPUTS = $(COMMON_RTL) $(CHANNEL_RTL) $(TOP_RTL) $(wildcard tb/*.sv tb/*.txt tb/models/*.sv) \
  designs/rtsa_channel.json designs/rtsa_top.json $(ECO_PATCHES)

.PHONY: eco-source
eco-source:
	$(call if_changed,$(ECO_BUILD)/stamps/source.sha,$(ECO_SOURCE_INPUTS),\
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r rtl tb designs $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  sed -i -e 's|"rtl/|"$(ECO_SOURCE)/rtl/|g' -e 's|"tb/rtsa_tb.sv"|"$(ECO_SOURCE)/tb/rtsa_tb.sv"|' \
	    $(ECO_SOURCE)/designs/*.json && \
	  echo "patched sources: $(ECO_SOURCE)")

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
ECO_CHANNEL         := $(ECO_BUILD)/rtsa_channel
ECO_TOP             := $(ECO_BUILD)/rtsa_top
ECO_CHANNEL_NETLIST := $(ECO_CHANNEL)/synth/rtsa_channel.v
ECO_TOP_NETLIST     := $(ECO_TOP)/synth/rtsa_top.v

# $(call eco_synthesize,TOP,SDC,FOLDERS,BLACK_BOXES)
define eco_synthesize
rm -rf $(ECO_BUILD)/$1/synth && mkdir -p $(ECO_BUILD)/$1/synth && \
ls $(foreach folder,$3,$(abspath $(ECO_SOURCE))/rtl/$(folder)/*.sv) > $(ECO_BUILD)/$1/synth/files.f && \
$(SYNTHESIS) tools/synth.tcl $1 $2 $(ECO_BUILD)/$1/synth $(ECO_BUILD)/$1/synth/files.f $4 \
  > $(ECO_BUILD)/$1/synth/synth.log 2>&1 && \
echo "$1 patched RTL synthesized: $(ECO_BUILD)/$1/synth/$1.v"
endef

.PHONY: eco-synth-channel eco-synth-top
eco-synth-channel: eco-source
	$(call if_changed,$(ECO_BUILD)/stamps/synth-channel.sha,\
	  $(ECO_BUILD)/stamps/source.sha $(CHANNEL_SDC) tools/synth.tcl,\
	  $(call eco_synthesize,rtsa_channel,$(CHANNEL_SDC),common channel))

eco-synth-top: eco-source
	$(call if_changed,$(ECO_BUILD)/stamps/synth-top.sha,\
	  $(ECO_BUILD)/stamps/source.sha $(TOP_SDC) tools/synth.tcl,\
	  $(call eco_synthesize,rtsa_top,$(TOP_SDC),common channel top,rtsa_channel))

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
# The patch compares the routed netlist with the patched one, leaving out what
# layout added: the scan outputs, lockup latches and split clock gates.
ECO_INSERTED := --inserted-ports 'scan_out*' --inserted-cells 'scan_lockup_*' '*_split'

# The patch of layout edits is computed from the 1.0 and the patched
# netlists and the routed 1.0 netlist. The layout tool applies it to the
# routed 1.0 database, places and repairs, routes the changed nets and saves
# the filled database, and the flow's last stage writes the final database,
# DEF, netlist, SPEF and GDS from it.
ECO_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
ECO_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# $(call eco_stage,LEVEL) with the level's settings in ECO_LEVEL_*
define eco_stage
mkdir -p $(ECO_$1_RESULTS) && \
ECO_RESULTS=$(abspath $(ECO_$1_RESULTS)) ECO_START=$(ECO_$1_START) ECO_SDC=$(ECO_$1_SDC) \
ECO_SPEF_SS=$(ECO_$1_SPEF_SS) ECO_SPEF_FF=$(ECO_$1_SPEF_FF) \
ECO_MACRO_LIBS_SS="$(ECO_$1_LIBS_SS)" ECO_MACRO_LIBS_FF="$(ECO_$1_LIBS_FF)" ECO_PATCH=$(or $(ECO_$1_PATCH),$(ECO_$1)/eco_patch.tcl) $(ECO_$1_ENV) \
ECO_SETUP_MARGIN=$(ECO_$1_SETUP_MARGIN) ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=$(ECO_$1_SLEW_MARGIN) ECO_CAP_MARGIN=20 \
MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(ECO_$1_TOP_LAYER) \
FILL_CELLS="$(ECO_FILL_CELLS)" FLOW_HOME=$(FLOW_HOME) $(ECO_$1_OUTPUTS) \
$(LAYOUT) -threads $(THREADS) -exit flow/scripts/eco.tcl > $(ECO_$1_RESULTS)/eco.log 2>&1 \
  || { tail -20 $(ECO_$1_RESULTS)/eco.log; false; }
endef

ECO_CHANNEL_WORK    := $(ECO_CHANNEL)/layout
ECO_CHANNEL_RESULTS := $(ECO_CHANNEL_WORK)/results/asap7/rtsa_channel/base
ECO_CHANNEL_FINISH   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(CHANNEL_CONFIG)) WORK_HOME=$(abspath $(ECO_CHANNEL_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_CHANNEL_NETLIST)) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS)

ECO_CHANNEL_START     = $(CHANNEL_RESULTS)/6_final.odb
ECO_CHANNEL_SDC       = $(CHANNEL_SDC)
ECO_CHANNEL_SPEF_SS   = $(CHANNEL_VIEWS)/rtsa_channel_SS.spef
ECO_CHANNEL_SPEF_FF   = $(CHANNEL_VIEWS)/rtsa_channel_FF.spef
ECO_CHANNEL_LIBS_SS   = $(ECO_LIB_DIR)/fakeram_256x64.lib $(ECO_LIB_DIR)/fakeram7_256x32.lib
ECO_CHANNEL_LIBS_FF   = $(ECO_CHANNEL_LIBS_SS)
ECO_CHANNEL_TOP_LAYER = M5
ECO_CHANNEL_SLEW_MARGIN = 30
# The partition's views, written one corner a session, read its paths up to
# 16 ps slower than the ECO stage's session with both corners (run r15), and
# the top takes the views' minimum period, so setup is repaired to 25 ps.
ECO_CHANNEL_SETUP_MARGIN = 25
# the partition's 320 ps slew limit less the flow's 30% margin, in ps
ECO_CHANNEL_OUTPUTS     = ECO_OUTPUT_SLEW=224

.PHONY: eco-patch-channel eco-channel
eco-patch-channel: eco-synth-channel gds-channel
	$(call if_changed,$(ECO_BUILD)/stamps/patch-channel.sha,\
	  $(ECO_CHANNEL_NETLIST) $(CHANNEL_RESULTS)/6_final.v scripts/eco_patch.py scripts/netlist.py,\
	  sha256sum $(CHANNEL_RESULTS)/6_final.def | tee $(ECO_CHANNEL)/start_def.sha256 && \
	  $(PYTHON) scripts/eco_patch.py --top rtsa_channel --new $(ECO_CHANNEL_NETLIST) \
	    --layout $(CHANNEL_RESULTS)/6_final.v $(ECO_INSERTED) \
	    --out $(ECO_CHANNEL)/eco_patch.tcl > $(ECO_CHANNEL)/eco_patch.log && \
	  grep -v "^changed endpoint" $(ECO_CHANNEL)/eco_patch.log)

eco-channel: eco-patch-channel views-channel
	$(call if_changed,$(ECO_BUILD)/stamps/eco-channel.sha,\
	  $(CHANNEL_RESULTS)/6_final.odb $(ECO_CHANNEL)/eco_patch.tcl $(ECO_FLOWS) $(CHANNEL_SDC) $(CHANNEL_VIEWS)/rtsa_channel_SS.spef,\
	  rm -rf $(ECO_CHANNEL_WORK) && \
	  $(call eco_stage,CHANNEL) && \
	  cp $(ECO_CHANNEL_RESULTS)/6_1_fill.sdc $(ECO_CHANNEL_RESULTS)/6_final.sdc && \
	  { $(ECO_CHANNEL_FINISH) do-6_report do-gds > $(ECO_CHANNEL)/finish.log 2>&1 \
	    || { tail -20 $(ECO_CHANNEL)/finish.log; false; }; } && \
	  grep "^eco:" $(ECO_CHANNEL_RESULTS)/eco.log && \
	  echo "rtsa_channel ECO: $(ECO_CHANNEL_RESULTS)/6_final.def $(ECO_CHANNEL_RESULTS)/6_final.gds")

# Views of the ECO'd partition, one layout session a corner, and the copy
# that the top's ECO and its sign-off read.
ECO_CHANNEL_VIEWS   := $(ECO_CHANNEL)/views
ECO_PARTITION_VIEWS := $(ECO_TOP)/partition

.PHONY: eco-views-channel eco-partition-views
eco-views-channel: eco-channel
	$(call if_changed,$(ECO_BUILD)/stamps/views-channel.sha,\
	  $(ECO_CHANNEL_RESULTS)/6_final.def $(ECO_CHANNEL_RESULTS)/6_final.gds $(CHANNEL_SDC) flow/scripts/channel_views.tcl,\
	  rm -rf $(ECO_CHANNEL_VIEWS) && mkdir -p $(ECO_CHANNEL_VIEWS) && \
	  for corner in $(CHANNEL_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(ECO_CHANNEL_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    CHANNEL_DEF=$(ECO_CHANNEL_RESULTS)/6_final.def CHANNEL_SDC=$(CHANNEL_SDC) \
	    $(LAYOUT) -threads $(THREADS) -exit flow/scripts/channel_views.tcl \
	      > $(ECO_CHANNEL_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	  done && \
	  cp $(ECO_CHANNEL_RESULTS)/6_final.gds $(ECO_CHANNEL_VIEWS)/rtsa_channel.gds && \
	  echo "rtsa_channel ECO views: $(ECO_CHANNEL_VIEWS)")

eco-partition-views: eco-views-channel
	$(call if_changed,$(ECO_BUILD)/stamps/partition-views.sha,\
	  $(addprefix $(ECO_CHANNEL_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib),\
	  mkdir -p $(ECO_PARTITION_VIEWS) && \
	  cp $(addprefix $(ECO_CHANNEL_VIEWS)/rtsa_channel,.lef .gds _SS.lib _TT.lib _FF.lib) $(ECO_PARTITION_VIEWS)/ && \
	  echo "rtsa_channel ECO views for the top: $(ECO_PARTITION_VIEWS)")

# The top's ECO times against the ECO'd partition's views.
ECO_TOP_WORK    := $(ECO_TOP)/layout
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/rtsa_top/base
ECO_TOP_FINISH   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(ECO_TOP_WORK)) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_TOP_NETLIST)) CHANNEL_VIEWS=$(abspath $(ECO_PARTITION_VIEWS)) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS)

ECO_TOP_START     = $(TOP_RESULTS)/6_final.odb
ECO_TOP_SDC       = $(TOP_SDC)
ECO_TOP_SPEF_SS   = $(TOP_OWN_VIEWS)/rtsa_top_SS.spef
ECO_TOP_SPEF_FF   = $(TOP_OWN_VIEWS)/rtsa_top_FF.spef
ECO_TOP_LIBS_SS   = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(ECO_PARTITION_VIEWS))/rtsa_channel_SS.lib
ECO_TOP_LIBS_FF   = $(ECO_LIB_DIR)/fakeram7_256x256.lib $(abspath $(ECO_PARTITION_VIEWS))/rtsa_channel_FF.lib
ECO_TOP_TOP_LAYER = M7
ECO_TOP_SLEW_MARGIN = 20
ECO_TOP_SETUP_MARGIN = 10

.PHONY: eco-patch-top eco-top
eco-patch-top: eco-synth-top eco-partition-views gds-top views-top
	$(call if_changed,$(ECO_BUILD)/stamps/patch-top.sha,\
	  $(ECO_TOP_NETLIST) $(TOP_RESULTS)/6_final.v $(ECO_PARTITION_VIEWS)/rtsa_channel.lef \
	  scripts/eco_patch.py scripts/netlist.py,\
	  sha256sum $(TOP_RESULTS)/6_final.def | tee $(ECO_TOP)/start_def.sha256 && \
	  $(PYTHON) scripts/eco_patch.py --top rtsa_top --new $(ECO_TOP_NETLIST) \
	    --layout $(TOP_RESULTS)/6_final.v --lef $(ECO_PARTITION_VIEWS)/rtsa_channel.lef $(ECO_INSERTED) \
	    --out $(ECO_TOP)/eco_patch.tcl > $(ECO_TOP)/eco_patch.log && \
	  grep -v "^changed endpoint" $(ECO_TOP)/eco_patch.log)

eco-top: eco-patch-top
	$(call if_changed,$(ECO_BUILD)/stamps/eco-top.sha,\
	  $(TOP_RESULTS)/6_final.odb $(ECO_TOP)/eco_patch.tcl $(ECO_FLOWS) $(TOP_SDC) \
	  $(TOP_OWN_VIEWS)/rtsa_top_SS.spef $(ECO_PARTITION_VIEWS)/rtsa_channel_SS.lib $(ECO_PARTITION_VIEWS)/rtsa_channel_FF.lib,\
	  rm -rf $(ECO_TOP_WORK) && \
	  $(call eco_stage,TOP) && \
	  cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc && \
	  { $(ECO_TOP_FINISH) do-6_report do-gds > $(ECO_TOP)/finish.log 2>&1 \
	    || { tail -20 $(ECO_TOP)/finish.log; false; }; } && \
	  grep "^eco:" $(ECO_TOP_RESULTS)/eco.log && \
	  echo "rtsa_top ECO: $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_RESULTS)/6_final.gds")

# ------------------------------------------------------------------------------
# Equivalence of the ECO'd layouts with the patched RTL
# ------------------------------------------------------------------------------
.PHONY: eco
eco: eco-channel eco-top
# The ECO'd final databases are proved against the patched RTL, as the 1.0
# placed databases are against theirs (equiv.mk).
ECO_CHANNEL_EQUIV := $(EQUIV_BUILD)/rtsa_channel_eco
ECO_TOP_EQUIV     := $(EQUIV_BUILD)/rtsa_top_eco
ECO_CHANNEL_RTL    = $(sort $(wildcard $(ECO_SOURCE)/rtl/common/*.sv $(ECO_SOURCE)/rtl/channel/*.sv))
ECO_TOP_RTL        = $(ECO_CHANNEL_RTL) $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv))

# The ladder of the patched synthesis stops at the clock gates that the tree
# copied, so the register map of that synthesis is handed over as a hint too.
ECO_CHANNEL_JOB := tools/equiv_eco_channel.yaml.in
EQUIV_RELATION  := tools/equiv_relation.py

.PHONY: equiv-eco-channel equiv-eco-top
equiv-eco-channel: eco-channel
	$(call if_changed,$(ECO_BUILD)/stamps/equiv-channel.sha,\
	  $(ECO_BUILD)/stamps/source.sha $(ECO_CHANNEL_RESULTS)/6_final.odb $(ECO_CHANNEL)/synth/stages/ladder.txt \
	  tools/equiv.mk tools/equiv_netlist.tcl $(ECO_CHANNEL_JOB) $(EQUIV_RELATION),\
	  rm -rf $(ECO_CHANNEL_EQUIV) && mkdir -p $(ECO_CHANNEL_EQUIV)/in && \
	  $(call equiv_reference,$(ECO_CHANNEL_EQUIV),rtsa_channel,$(ECO_CHANNEL_RTL),$(CHANNEL_REF_LIBS)) && \
	  $(call equiv_netlist,$(ECO_CHANNEL_EQUIV),$(ECO_CHANNEL_RESULTS)/6_final.odb,rtsa_channel) && \
	  cp -r $(ECO_CHANNEL)/synth/stages $(ECO_CHANNEL_EQUIV)/in/stages && \
	  $(PYTHON) $(EQUIV_RELATION) --reference $(ECO_CHANNEL_EQUIV)/in/reference.v \
	    --ladder $(ECO_CHANNEL_EQUIV)/in/stages/ladder.txt --out $(ECO_CHANNEL_EQUIV)/in/relation.lec && \
	  $(call equiv_job,$(ECO_CHANNEL_EQUIV),$(ECO_CHANNEL_JOB)) && \
	  $(call equiv_run,$(ECO_CHANNEL_EQUIV)))

equiv-eco-top: eco-top
	$(call if_changed,$(ECO_BUILD)/stamps/equiv-top.sha,\
	  $(ECO_BUILD)/stamps/source.sha $(ECO_TOP_RESULTS)/6_final.odb \
	  tools/equiv.mk tools/equiv_netlist.tcl tools/equiv_top.yaml.in,\
	  rm -rf $(ECO_TOP_EQUIV) && mkdir -p $(ECO_TOP_EQUIV)/in && \
	  $(call equiv_reference,$(ECO_TOP_EQUIV),rtsa_top,$(ECO_TOP_RTL),$(TOP_REF_LIBS),--blackbox rtsa_channel) && \
	  $(call equiv_netlist,$(ECO_TOP_EQUIV),$(ECO_TOP_RESULTS)/6_final.odb,rtsa_top) && \
	  cp -r $(ECO_TOP)/synth/stages $(ECO_TOP_EQUIV)/in/stages && \
	  $(call equiv_job,$(ECO_TOP_EQUIV),tools/equiv_top.yaml.in) && \
	  $(call equiv_run,$(ECO_TOP_EQUIV)))

# ------------------------------------------------------------------------------
# Hand-off views of release 1.1
# ------------------------------------------------------------------------------
ECO_TOP_VIEWS       := $(ECO_TOP)/top_views
ECO_CHANNEL_SDC_OUT := $(ECO_CHANNEL)/handoff_sdc
ECO_TOP_SDC_OUT     := $(ECO_TOP)/handoff_sdc

.PHONY: eco-views-top eco-handoff-sdc-channel eco-handoff-sdc-top
eco-views-top: eco-top
	$(call if_changed,$(ECO_BUILD)/stamps/views-top.sha,\
	  $(ECO_TOP_RESULTS)/6_final.odb $(TOP_SDC) flow/scripts/top_views.tcl scripts/check_abstract_lef.py \
	  $(foreach corner,$(TOP_CORNERS),$(ECO_PARTITION_VIEWS)/rtsa_channel_$(corner).lib),\
	  rm -rf $(ECO_TOP_VIEWS) && mkdir -p $(ECO_TOP_VIEWS) && \
	  for corner in $(TOP_CORNERS); do \
	    $(call top_view,$$corner,$(ECO_TOP_VIEWS),$(ECO_TOP_RESULTS)/6_final.odb,$(ECO_PARTITION_VIEWS)) \
	      || { tail -20 $(ECO_TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	  done && \
	  { $(PYTHON) scripts/check_abstract_lef.py --lef $(ECO_TOP_VIEWS)/rtsa_top.lef --macro rtsa_top \
	      > $(ECO_TOP_VIEWS)/abstract_check.log; status=$$?; \
	    cat $(ECO_TOP_VIEWS)/abstract_check.log; test $$status -eq 0; } && \
	  echo "rtsa_top ECO views: $(ECO_TOP_VIEWS)")

eco-handoff-sdc-channel: eco-views-channel
	$(call if_changed,$(ECO_BUILD)/stamps/handoff-sdc-channel.sha,\
	  $(ECO_CHANNEL_RESULTS)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(ECO_CHANNEL_VIEWS)/rtsa_channel_$(corner).spef) \
	  constraints/rtsa_channel.func.sdc constraints/rtsa_channel.shift.sdc $(HANDOFF_SCRIPTS),\
	  $(call handoff_sdc,rtsa_channel,$(ECO_CHANNEL_RESULTS)/6_final.odb,$(ECO_CHANNEL_VIEWS)/rtsa_channel,$(ECO_CHANNEL_SDC_OUT)) && \
	  echo "rtsa_channel ECO hand-off SDC: $(ECO_CHANNEL_SDC_OUT)")

eco-handoff-sdc-top: eco-views-top
	$(call if_changed,$(ECO_BUILD)/stamps/handoff-sdc-top.sha,\
	  $(ECO_TOP_RESULTS)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_VIEWS)/rtsa_top_$(corner).spef) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PARTITION_VIEWS)/rtsa_channel_$(corner).lib) \
	  constraints/rtsa_top.func.sdc constraints/rtsa_top.shift.sdc $(HANDOFF_SCRIPTS),\
	  $(call handoff_sdc,rtsa_top,$(ECO_TOP_RESULTS)/6_final.odb,$(ECO_TOP_VIEWS)/rtsa_top,$(ECO_TOP_SDC_OUT),$(ECO_PARTITION_VIEWS)) && \
	  echo "rtsa_top ECO hand-off SDC: $(ECO_TOP_SDC_OUT)")

# ------------------------------------------------------------------------------
# Project checks on the release 1.1 layouts
# ------------------------------------------------------------------------------
ECO_CHECKS = CHANNEL_FINAL_NETLIST=$(ECO_CHANNEL_RESULTS)/6_final.v \
  CHANNEL_FINAL_DEF=$(ECO_CHANNEL_RESULTS)/6_final.def CHANNEL_FINAL_SPEF=$(ECO_CHANNEL_RESULTS)/6_final.spef \
  TOP_FINAL_NETLIST=$(ECO_TOP_RESULTS)/6_final.v TOP_FINAL_DEF=$(ECO_TOP_RESULTS)/6_final.def \
  TOP_FINAL_SPEF=$(ECO_TOP_RESULTS)/6_final.spef TOP_OWN_VIEWS=$(ECO_TOP_VIEWS) \
  RESET_RTL="$(wildcard tb/models/*.sv) $(ECO_TOP_RTL)" CHECKS_OUT=build/own_checks_eco \
  TOP_OWN_CHAIN_FLOPS=1349,1349,1350,1350

.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

# One gate before a register port is swapped in a copy of the proved ECO
# netlist, and the check must find it (equiv.mk).
ECO_CHANNEL_BAD := $(EQUIV_BUILD)/rtsa_channel_eco_bad

.PHONY: equiv-eco-channel-bad
equiv-eco-channel-bad: equiv-eco-channel
	$(call equiv_bad,$(ECO_CHANNEL_EQUIV),$(ECO_CHANNEL_BAD),$(ECO_CHANNEL_JOB),relation.lec)

# ------------------------------------------------------------------------------
# Pictures of the ECO'd layouts
# ------------------------------------------------------------------------------
.PHONY: eco-pictures
eco-pictures: eco-top
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) \
	CHANNEL_DEF=$(ECO_CHANNEL_RESULTS)/6_final.def PICTURE=$(abspath $(ECO_CHANNEL))/routed.png \
	  openroad -exit flow/scripts/channel_picture.tcl > $(ECO_CHANNEL)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) TOP_DEF=$(ECO_TOP_RESULTS)/6_final.def \
	  CHANNEL_LEF=$(ECO_PARTITION_VIEWS)/rtsa_channel.lef PICTURE=$(abspath $(ECO_TOP))/routed.png \
	  $(PICTURE_TOOL) -gui -exit -no_splash flow/scripts/top_picture.tcl > $(ECO_TOP)/picture.log 2>&1
	@echo "pictures: $(ECO_CHANNEL)/routed.png $(ECO_TOP)/routed.png"
