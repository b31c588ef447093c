# Nepalganj-TXD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.PHONY: ci ci-flow help signoff views doc-images synth-lane floorplan-lane place-lane check-lane-floorplan equivalence-lane early-lane picture-lane \
  cts-lane route-lane eco-lane finish-lane views-lane timing-lane signoff-lane lane lane-budgets check-lane-budgets \
  check-pins check-spares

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
include tools/bench.mk

# lane stages
LANE_NETLIST := $(LANE_BUILD)/synth/txd_lane.v
PIN_PLACER := flow/pins/place_pins.tcl
LANE_PIN_TABLE := flow/pins/txd_lane.pins.tsv
LANE_FLOW_COMMON := $(wildcard flow/common/*.tcl) $(wildcard flow/spares/*.tsv) flow/lane/setup.tcl tools/layout_hook.tcl

# The lane's layout was signed off at eight threads, and the router's results repeat only at a fixed count.
synth-lane floorplan-lane place-lane cts-lane route-lane eco-lane finish-lane views-lane timing-lane lane equivalence-lane: THREADS := 8

synth-lane:
	$(call stage,synth,$(LANE_RTL) $(LANE_FUNC_SDC) tools/synth.tcl,$(LANE_NETLIST),\
	  $(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS),\
	  $(call run_synth,lane,$(LANE_BUILD)/synth))

floorplan-lane: synth-lane
	$(call stage,floorplan,$(LANE_NETLIST) $(LANE_FUNC_SDC) $(LANE_FLOW_COMMON) flow/lane/floorplan.tcl flow/lane/scan.tcl flow/lane/pdn.tcl \
	    $(PIN_PLACER) $(LANE_PIN_TABLE),\
	  $(LANE_BUILD)/floorplan.odb $(LANE_BUILD)/floorplan.def,$(LEF_FILES) $(LAYOUT_SETTINGS),\
	  $(call run_layout,flow/lane/floorplan.tcl,$(LANE_BUILD)/floorplan))

place-lane: floorplan-lane
	$(call stage,place,$(LANE_BUILD)/floorplan.odb $(LANE_FUNC_SDC) $(LANE_FLOW_COMMON) flow/lane/scan.tcl flow/lane/place.tcl \
	    $(PIN_PLACER),\
	  $(LANE_BUILD)/place.odb $(LANE_BUILD)/place.def $(LANE_BUILD)/place.v,$(LAYOUT_SETTINGS),\
	  $(call run_layout,flow/lane/place.tcl,$(LANE_BUILD)/place))

# Stages after placement load the fast corner too, for hold.
LANE_FAST_LIB_FILES := $(call cell_libs,FF)
LANE_TYPICAL_LIB_FILES := $(call cell_libs,TT)
LANE_TWO_CORNERS := FAST_LIB_FILES="$(LANE_FAST_LIB_FILES)"

cts-lane: place-lane
	$(call stage,cts,$(LANE_BUILD)/place.odb $(LANE_FUNC_SDC) $(LANE_FLOW_COMMON) flow/lane/cts.tcl,\
	  $(LANE_BUILD)/cts.odb $(LANE_BUILD)/cts.def,$(LAYOUT_SETTINGS) $(LANE_FAST_LIB_FILES),\
	  $(call run_layout,flow/lane/cts.tcl,$(LANE_BUILD)/cts,$(LANE_TWO_CORNERS)))

route-lane: cts-lane
	$(call stage,route,$(LANE_BUILD)/cts.odb $(LANE_FUNC_SDC) $(LANE_FLOW_COMMON) flow/lane/route.tcl tools/mend_route.tcl,\
	  $(LANE_BUILD)/route.odb $(LANE_BUILD)/route.def,$(LAYOUT_SETTINGS) $(LANE_FAST_LIB_FILES),\
	  $(call run_layout,flow/lane/route.tcl,$(LANE_BUILD)/route,$(LANE_TWO_CORNERS)) && $(run_mend_route))

# Swap the cells of the last paths that miss the setup margin to SLVT, chosen on extracted wires at the
# slow corner, made on the routed database, and checked at both corners.
eco-lane: route-lane
	$(call stage,eco,$(LANE_BUILD)/route.odb $(LANE_FUNC_SDC) $(LANE_FLOW_COMMON) flow/lane/eco.tcl,\
	  $(LANE_BUILD)/eco.odb $(LANE_BUILD)/eco.def,$(LAYOUT_SETTINGS) $(LANE_FAST_LIB_FILES),\
	  $(call run_layout,flow/lane/eco.tcl,$(LANE_BUILD)/eco_choose,ECO_STEP=choose) && \
	  $(call run_layout,flow/lane/eco.tcl,$(LANE_BUILD)/eco_apply,ECO_STEP=apply) && \
	  $(call run_layout,flow/lane/eco.tcl,$(LANE_BUILD)/eco_check_ss,ECO_STEP=check) && \
	  $(call run_layout,flow/lane/eco.tcl,$(LANE_BUILD)/eco_check_ff,ECO_STEP=check LIB_FILES="$(LANE_FAST_LIB_FILES)") && \
	  grep -h '^eco:' $(LANE_BUILD)/eco_choose.log $(LANE_BUILD)/eco_apply.log)

# Fill, the final database and its parasitics, the GDS and a picture. The GDS merge keeps the kit's cells as
# instances and reads their layouts from the platform.
LANE_GDS_FILES := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
finish-lane: eco-lane
	$(call stage,finish,$(LANE_BUILD)/eco.odb $(LANE_FUNC_SDC) constraints/txd_lane.shift.sdc $(LANE_FLOW_COMMON) \
	    flow/lane/finish.tcl flow/lane/stream.py scripts/picture.tcl,\
	  $(LANE_BUILD)/final.odb $(LANE_BUILD)/final.def $(LANE_BUILD)/final.gds $(LANE_BUILD)/final.png,\
	  $(LAYOUT_SETTINGS) $(LANE_FAST_LIB_FILES) $(LANE_GDS_FILES),\
	  $(call run_layout,flow/lane/finish.tcl,$(LANE_BUILD)/finish,$(LANE_TWO_CORNERS)) && \
	  klayout -zz -rd design=$(LANE_BUILD)/final.def -rd gds=$(LANE_BUILD)/final.gds -rd top=txd_lane \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEF_FILES)" -rd cells="$(LANE_GDS_FILES)" \
	    -r flow/lane/stream.py > $(LANE_BUILD)/stream.log 2>&1 || { tail -20 $(LANE_BUILD)/stream.log; exit 1; }; \
	  QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE_BUILD)/final.def LANE_PICTURE=$(LANE_BUILD)/final.png \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $(LANE_BUILD)/final_picture.log 2>&1)

# Hand-off views, each corner's Liberty in a session of its own. The views' constraints leave out the port
# drivers, which would be counted into every arc of the model.
LANE_VIEWS := $(LANE_BUILD)/views
LANE_VIEW_FILES := $(foreach f,txd_lane.lef txd_lane_ss.lib txd_lane_tt.lib txd_lane_ff.lib txd_lane.v txd_lane.sdc \
  txd_lane_ss.spef txd_lane_tt.spef txd_lane_ff.spef txd_lane_ss.arrival txd_lane_ff.arrival,$(LANE_VIEWS)/$(f))
views-lane: finish-lane
	$(call stage,views,$(LANE_BUILD)/final.odb $(LANE_FUNC_SDC) $(LANE_FLOW_COMMON) flow/lane/views.tcl flow/common/register_arrival.tcl,\
	  $(LANE_VIEW_FILES),$(LAYOUT_SETTINGS) $(LANE_FAST_LIB_FILES) $(LANE_TYPICAL_LIB_FILES),\
	  mkdir -p $(LANE_VIEWS) && grep -v '^ *set_driving_cell' $(LANE_FUNC_SDC) > $(LANE_VIEWS)/views.sdc && \
	  $(call run_layout,flow/lane/views.tcl,$(LANE_VIEWS)/ss,VIEW_CORNER=ss VIEW_SDC=$(LANE_VIEWS)/views.sdc) && \
	  $(call run_layout,flow/lane/views.tcl,$(LANE_VIEWS)/tt,VIEW_CORNER=tt VIEW_SDC=$(LANE_VIEWS)/views.sdc \
	    LIB_FILES="$(LANE_TYPICAL_LIB_FILES)") && \
	  $(call run_layout,flow/lane/views.tcl,$(LANE_VIEWS)/ff,VIEW_CORNER=ff VIEW_SDC=$(LANE_VIEWS)/views.sdc \
	    LIB_FILES="$(LANE_FAST_LIB_FILES)"))

# timing of the final lane in each mode at the slow and the fast corner
timing-lane: finish-lane
	$(call run_layout,flow/lane/report.tcl,$(LANE_BUILD)/timing_func_ss,REPORT_MODE=func REPORT_CORNER=ss)
	$(call run_layout,flow/lane/report.tcl,$(LANE_BUILD)/timing_func_ff,REPORT_MODE=func REPORT_CORNER=ff \
	  LIB_FILES="$(LANE_FAST_LIB_FILES)")
	$(call run_layout,flow/lane/report.tcl,$(LANE_BUILD)/timing_shift_ss,REPORT_MODE=shift REPORT_CORNER=ss \
	  SDC_FILE=constraints/txd_lane.shift.sdc)
	$(call run_layout,flow/lane/report.tcl,$(LANE_BUILD)/timing_shift_ff,REPORT_MODE=shift REPORT_CORNER=ff \
	  SDC_FILE=constraints/txd_lane.shift.sdc LIB_FILES="$(LANE_FAST_LIB_FILES)")
	grep -hE '^report:|^worst slack|^tns' $(LANE_BUILD)/timing_*.log

lane: views-lane timing-lane

# hand-off views of the lane and the top in build/views, each read back in a fresh session
views: views-readback

# Compare every signal pin of both levels' hand-off abstracts with the pin tables. Set PINS_LANE_VIEW or
# PINS_TOP_VIEW to a DEF, such as a floorplan, to check a layout instead.
PINS_LANE_VIEW ?= $(BUILD)/views/txd_lane/txd_lane.lef
PINS_TOP_VIEW ?= $(BUILD)/views/txd_top/txd_top.lef
check-pins:
	python3 scripts/check_pins.py $(LANE_PIN_TABLE) $(PINS_LANE_VIEW) $(TOP_PIN_TABLE) $(PINS_TOP_VIEW)

# the whole sign-off of the lane, about a quarter of an hour. SIGNOFF_ARGS=--record renews runs/signoff.csv.
LANE_SIGNOFF_JOBS := 8
signoff-lane:
	signoff run $(LANE_SIGNOFF) --out $(BUILD)/signoff/txd_lane -j $(LANE_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

check-lane-floorplan: place-lane
	QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE_BUILD)/place.def openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  2>&1 | tee $(LANE_BUILD)/check_floorplan.log

picture-lane: place-lane
	QT_QPA_PLATFORM=offscreen LANE_DEF=$(LANE_BUILD)/place.def LANE_PICTURE=$(LANE_BUILD)/place.png \
	  openroad -no_init -no_splash -exit scripts/picture.tcl 2>&1 | tee $(LANE_BUILD)/picture.log

LANE_SIGNOFF ?= signoff/txd_lane.toml
early-lane: place-lane
	signoff run $(LANE_SIGNOFF) -j $(THREADS) --early $(LANE_BUILD)/place.def --out $(BUILD)/signoff/txd_lane.early

# Write the lane's port budgets into its constraints and sign-off configuration from their table, and
# check that the committed files match it.
lane-budgets:
	python3 scripts/lane_budgets.py write

check-lane-budgets:
	python3 scripts/lane_budgets.py check

# continuous integration, about three minutes
# the lane part of the integration checks
ci-flow: synth-lane place-lane check-lane-floorplan equivalence-lane early-lane

# Rebuild every level to GDS, sign each off and run the project's own checks. Every step runs even when an
# earlier one fails, so that one run lists every miss.
signoff:
	@status=0; \
	for target in check-lane-budgets lane signoff-lane top signoff-top flat-timing clock-check pll-check scan-flat checks views check-pins \
	    check-spares power saturate-run; do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || { echo "=== $$target: FAIL"; status=1; }; \
	done; \
	exit $$status

# Count the spare cells of both routed levels by place and cell against their tables.
check-spares:
	python3 scripts/check_spares.py txd_lane=$(LANE_BUILD)/final.def txd_top=$(TOP_BUILD)/final.def

# Copy the routed pictures of both levels into doc/images, the lane's scaled down to 640 pixels wide.
doc-images:
	magick $(LANE_BUILD)/final.png -resize 640x doc/images/txd_lane.png
	cp $(BUILD)/top/final.png doc/images/txd_top.png

# integration checks, as run on every landing
ci:
	scripts/ci.sh

help:
	@echo "targets: ci, ci-flow, synth-lane, place-lane, cts-lane, route-lane, finish-lane, views-lane, lane,"
	@echo "         signoff-lane, check-lane-floorplan, equivalence-lane, early-lane,"
	@echo "         synth-top, place-top, check-top-floorplan, early-top, model, checks, views, check-pins"
	@echo "         saturate-run"
