# Shared top: synthesis, floorplan, power grid and global placement

.PHONY: synth-top floorplan-top place-top check-top-floorplan

TOP_BUILD := $(BUILD)/top
TOP_NETLIST := $(TOP_BUILD)/synth/txd_top.v
TOP_FUNC_SDC := constraints/txd_top.func.sdc
TOP_SHIFT_SDC := constraints/txd_top.shift.sdc

# top sources; the lanes and the PLL are black boxes, read from their views
TOP_UNITS := txd_pkg txd_top txd_ctl txd_apb txd_csr txd_pllctl txd_rstctl txd_req txd_hcache txd_fetch txd_ret \
  txd_link txd_ram_hdata txd_ram_htag txd_cg txd_sync txd_rst_sync
TOP_RTL ?= $(foreach u,$(TOP_UNITS),rtl/$(u).sv)

# The lane's abstract and slow view come from the lane's own flow.
LANE_LEF ?= $(LANE_BUILD)/views/txd_lane.lef
LANE_LIB ?= $(LANE_BUILD)/views/txd_lane_ss.lib

TOP_MACROS := fakeram_256x128 fakeram7_256x34
export TOP_MACRO_LIB_FILES := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/txd_pll_ss.lib $(LANE_LIB)
export TOP_LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef) views/txd_pll.lef $(LANE_LEF)

include tools/top.mk

# Run a top stage only when the hash of its inputs and settings differs from its stamp or an output is missing.
#   $(call top_stage,NAME,INPUTS,OUTPUTS,SETTINGS,COMMAND)
define top_stage
mkdir -p $(TOP_BUILD)
$(file >$(TOP_BUILD)/$(1).settings,$(4))
sum=$$(cat $(2) $(TOP_BUILD)/$(1).settings | sha256sum | cut -d' ' -f1); \
if [ -f $(TOP_BUILD)/$(1).stamp ] && [ "$$(cat $(TOP_BUILD)/$(1).stamp)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
  echo "top $(1): inputs unchanged, skipped"; \
else \
  rm -f $(TOP_BUILD)/$(1).stamp; \
  echo "top $(1): running"; start=$$(date +%s); \
  $(5); \
  echo "$$sum" > $(TOP_BUILD)/$(1).stamp; \
  echo "top $(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

TOP_FLOW_COMMON := flow/top/setup.tcl

synth-top:
	$(call top_stage,synth,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_MACRO_LIB_FILES),$(TOP_NETLIST),\
	  $(LIB_FILES) $(TOP_MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS),\
	  $(call run_synth_top,$(TOP_BUILD)/synth))

floorplan-top: synth-top
	$(call top_stage,floorplan,$(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_LEF_FILES),\
	  $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def,$(TOP_LEF_FILES) $(LAYOUT_SETTINGS),\
	  $(call run_layout_top,flow/top/floorplan.tcl,,floorplan))

place-top: floorplan-top
	$(call top_stage,place,$(TOP_BUILD)/floorplan.odb $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/top/place.tcl,\
	  $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/place.v,$(LAYOUT_SETTINGS),\
	  $(call run_layout_top,flow/top/place.tcl,TOP_DB=$(TOP_BUILD)/floorplan.odb,place))

# The check reads the placed DEF in OpenROAD, so that it runs outside the flow's own shell.
check-top-floorplan: place-top
	TOP_DEF=$(TOP_BUILD)/place.def TOP_LEF_FILES="$(TOP_LEF_FILES)" \
	  openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/check_floorplan.log

