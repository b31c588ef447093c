# Nepalganj-TXD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.PHONY: ci ci-flow help synth-lane floorplan-lane place-lane check-lane-floorplan equivalence-lane early-lane picture-lane

BUILD := build
LANE_BUILD ?= $(BUILD)/lane
THREADS := 4

# kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# RVT comes first, so it gives the units, the flops, the taps and the clock cells.
VT_FLAVOURS := RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

LANE_MACROS := fakeram7_64x256 fakeregfile_64x64
export LIB_FILES := $(call cell_libs,SS)
export MACRO_LIB_FILES := $(foreach m,$(LANE_MACROS),$(LIB_DIR)/$(m).lib)
export LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach m,$(LANE_MACROS),$(LEF_DIR)/$(m).lef)
export PLATFORM_DIR

# Bar the platform's own list, DFFHQx4 and every sequential cell without a rising-edge scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* DFFASRHQN* SDF* ICG*

# lane sources
LANE_UNITS := txd_pkg txd_lane txd_ingress txd_stage txd_align txd_extract txd_recon txd_obuf txd_ram_obuf txd_rf_stage txd_cg
LANE_RTL ?= $(foreach u,$(LANE_UNITS),rtl/$(u).sv)
LANE_FUNC_SDC := constraints/txd_lane.func.sdc

# Run a stage only when the hash of its inputs and settings differs from its stamp or an output is missing.
#   $(call stage,NAME,INPUTS,OUTPUTS,SETTINGS,COMMAND)
define stage
$(shell mkdir -p $(LANE_BUILD))$(file >$(LANE_BUILD)/$(1).settings,$(4))
@sum=$$(cat $(2) $(LANE_BUILD)/$(1).settings | sha256sum | cut -d' ' -f1); \
if [ -f $(LANE_BUILD)/$(1).stamp ] && [ "$$(cat $(LANE_BUILD)/$(1).stamp)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
  echo "$(1): inputs unchanged, skipped"; \
else \
  rm -f $(LANE_BUILD)/$(1).stamp; \
  echo "$(1): running"; start=$$(date +%s); \
  $(5); \
  echo "$$sum" > $(LANE_BUILD)/$(1).stamp; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

include tools/tools.mk
-include formal/model.mk
-include flow/top.mk
-include tools/checks.mk

# lane stages
LANE_NETLIST := $(LANE_BUILD)/synth/txd_lane.v
LANE_FLOW_COMMON := $(wildcard flow/common/*.tcl) flow/lane/setup.tcl

synth-lane:
	$(call stage,synth,$(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl,$(LANE_NETLIST),\
	  $(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS),\
	  $(call run_synth,lane,$(LANE_BUILD)/synth))

floorplan-lane: synth-lane
	$(call stage,floorplan,$(LANE_NETLIST) $(LANE_FUNC_SDC) $(LANE_FLOW_COMMON) flow/lane/floorplan.tcl flow/lane/scan.tcl flow/lane/pdn.tcl,\
	  $(LANE_BUILD)/floorplan.odb $(LANE_BUILD)/floorplan.def,$(LEF_FILES) $(LAYOUT_SETTINGS),\
	  $(call run_layout,flow/lane/floorplan.tcl,$(LANE_BUILD)/floorplan))

place-lane: floorplan-lane
	$(call stage,place,$(LANE_BUILD)/floorplan.odb $(LANE_FUNC_SDC) $(LANE_FLOW_COMMON) flow/lane/scan.tcl flow/lane/place.tcl,\
	  $(LANE_BUILD)/place.odb $(LANE_BUILD)/place.def $(LANE_BUILD)/place.v,$(LAYOUT_SETTINGS),\
	  $(call run_layout,flow/lane/place.tcl,$(LANE_BUILD)/place))

check-lane-floorplan: place-lane
	QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE_BUILD)/place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(LANE_BUILD)/check_floorplan.log

picture-lane: place-lane
	QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE_BUILD)/place.def LANE_PICTURE=$(LANE_BUILD)/place.png \
	  openroad -no_init -no_splash -exit scripts/picture.tcl 2>&1 | tee $(LANE_BUILD)/picture.log

LANE_SIGNOFF ?= signoff/txd_lane.toml
early-lane: place-lane
	signoff run $(LANE_SIGNOFF) -j $(THREADS) --early $(LANE_BUILD)/place.def --out $(BUILD)/signoff/txd_lane.early

# continuous integration, about three minutes
# the lane part of the integration checks
ci-flow: synth-lane place-lane check-lane-floorplan equivalence-lane early-lane

# integration checks, as run on every landing
ci:
	scripts/ci.sh

help:
	@echo "targets: ci, ci-flow, synth-lane, place-lane, check-lane-floorplan, equivalence-lane, early-lane,"
	@echo "         synth-top, place-top, check-top-floorplan, early-top, model, checks"
