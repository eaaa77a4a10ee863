# ==============================================================================
# equiv.mk : placed netlists proved against the RTL
# ==============================================================================
# Included after flow.mk and top_flow.mk, whose paths and stamps it uses.

EQUIVALENCE   := eqcheck
EQUIV_WALL    ?= 240
EQUIV_THREADS ?= $(THREADS)
EQUIV_LIBS    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON        ?= python3

# The checker refuses any path through a symbolic link, and build/ is one, so
# every run works in the resolved folder with its inputs in in/ below it.
EQUIV_BUILD ?= $(shell readlink -f build)/equiv

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------
# Reference of the RTL, without the scan outputs that the RTL ties low. The
# libraries give the kit cells and SRAMs that the RTL instantiates.
#   $(call equiv_reference,DIR,TOP,RTL,LIBRARIES,OPTIONS)
define equiv_reference
$(SYNTHESIS) ref --top $2 $(foreach library,$4,--lib $(EQUIV_LIBS)/$(library)) \
  --remove-port scan_out $5 -o $1/in/reference.v --findings $1/reference.findings \
  $(abspath $3) > $1/reference.log 2>&1
endef

# Netlist of a placed database, and its copy without scan outputs.
#   $(call equiv_netlist,DIR,DB,TOP)
define equiv_netlist
PLACED_DB=$(abspath $2) PLACED_NETLIST=$1/$3_placed.v EQUIV_NETLIST=$1/in/placed.v \
  $(LAYOUT) -threads $(EQUIV_THREADS) -exit tools/equiv_netlist.tcl > $1/netlist.log 2>&1
endef

#   $(call equiv_job,DIR,TEMPLATE)
define equiv_job
sed -e 's#@LIB_DIR@#$(EQUIV_LIBS)#' -e 's#@WALL@#$(EQUIV_WALL)#' \
  -e 's#@THREADS@#$(EQUIV_THREADS)#' $2 > $1/job.yaml
endef

# Only exit 0 is a proof. Exit 2 (no answer) fails as well, since a real
# fault can end there.
#   $(call equiv_run,DIR)
define equiv_run
{ ( cd $1 && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
  grep -h "Verdict" $1/eqcheck.out | sed 's/^.*\] //'; \
  echo "eqcheck exit $$status: $1/report.json"; test $$status -eq 0; }
endef

# ------------------------------------------------------------------------------
# Channel partition
# ------------------------------------------------------------------------------
CHANNEL_EQUIV      := $(EQUIV_BUILD)/rtsa_channel
CHANNEL_PLACED     := $(CHANNEL_RESULTS)/3_place.odb
CHANNEL_STAGES_DIR := $(call synth_dir,rtsa_channel)/stages
CHANNEL_REF_LIBS   := asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib fakeram_256x64.lib fakeram7_256x32.lib

.PHONY: equiv-channel
equiv-channel: place-channel
	$(call if_changed,$(BUILD)/stamps/equiv-channel.sha,\
	  $(COMMON_RTL) $(CHANNEL_RTL) $(CHANNEL_PLACED) $(CHANNEL_STAGES_DIR)/ladder.txt \
	  tools/equiv.mk tools/equiv_netlist.tcl tools/equiv_channel.yaml.in,\
	  rm -rf $(CHANNEL_EQUIV) && mkdir -p $(CHANNEL_EQUIV)/in && \
	  $(call equiv_reference,$(CHANNEL_EQUIV),rtsa_channel,$(COMMON_RTL) $(CHANNEL_RTL),$(CHANNEL_REF_LIBS)) && \
	  $(call equiv_netlist,$(CHANNEL_EQUIV),$(CHANNEL_PLACED),rtsa_channel) && \
	  cp -r $(CHANNEL_STAGES_DIR) $(CHANNEL_EQUIV)/in/stages && \
	  $(call equiv_job,$(CHANNEL_EQUIV),tools/equiv_channel.yaml.in) && \
	  $(call equiv_run,$(CHANNEL_EQUIV)))

# ------------------------------------------------------------------------------
# Mutated netlist
# ------------------------------------------------------------------------------
# One gate before a register port is swapped in a copy of the proved netlist.
# The check must find the difference and exit 1, which makes this target pass.
CHANNEL_BAD := $(EQUIV_BUILD)/rtsa_channel_bad
MUTATE      := tests/cases/equiv_bad/mutate_netlist.py

#   $(call equiv_bad,PROVED_DIR,BAD_DIR[,TEMPLATE,HINT_FILES])
define equiv_bad
rm -rf $2 && mkdir -p $2/in
cp -r $1/in/reference.v $1/in/stages $(addprefix $1/in/,$4) $2/in/
$(PYTHON) $(MUTATE) $1/in/placed.v $2/in/placed.v
$(call equiv_job,$2,$(or $3,tools/equiv_channel.yaml.in))
@( cd $2 && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
grep -h "Verdict\|Found difference for" $2/eqcheck.out | sed 's/^.*\] //'; \
if [ $$status -eq 1 ]; then \
  echo "mutated netlist rejected as expected (exit 1)"; \
else \
  echo "mutated netlist: eqcheck exit $$status, expected 1"; exit 1; \
fi
endef

.PHONY: equiv-channel-bad
equiv-channel-bad: equiv-channel
	$(call equiv_bad,$(CHANNEL_EQUIV),$(CHANNEL_BAD))

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
# The partition is a box on both sides, compared at its pins.
TOP_EQUIV      := $(EQUIV_BUILD)/rtsa_top
TOP_PLACED     := $(TOP_RESULTS)/3_place.odb
TOP_STAGES_DIR := $(call synth_dir,rtsa_top)/stages
TOP_REF_LIBS   := $(CHANNEL_REF_LIBS) fakeram7_256x256.lib \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz

.PHONY: equiv-top
equiv-top: place-top
	$(call if_changed,$(BUILD)/stamps/equiv-top.sha,\
	  $(COMMON_RTL) $(CHANNEL_RTL) $(TOP_RTL) $(TOP_PLACED) $(TOP_STAGES_DIR)/ladder.txt \
	  tools/equiv.mk tools/equiv_netlist.tcl tools/equiv_top.yaml.in,\
	  rm -rf $(TOP_EQUIV) && mkdir -p $(TOP_EQUIV)/in && \
	  $(call equiv_reference,$(TOP_EQUIV),rtsa_top,$(COMMON_RTL) $(CHANNEL_RTL) $(TOP_RTL),$(TOP_REF_LIBS),--blackbox rtsa_channel) && \
	  $(call equiv_netlist,$(TOP_EQUIV),$(TOP_PLACED),rtsa_top) && \
	  cp -r $(TOP_STAGES_DIR) $(TOP_EQUIV)/in/stages && \
	  $(call equiv_job,$(TOP_EQUIV),tools/equiv_top.yaml.in) && \
	  $(call equiv_run,$(TOP_EQUIV)))
