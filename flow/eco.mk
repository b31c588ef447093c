# BEAT_COUNT ECO on the released top

.PHONY: synth-eco edit-eco route-eco finish-eco views-eco eco signoff-eco-try

ECO_BUILD := $(BUILD)/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_RTL ?= $(foreach u,$(TOP_UNITS),$(ECO_SRC)/rtl/$(u).sv)
ECO_NETLIST := $(ECO_BUILD)/synth/txd_top.v

# The ECO starts from the released routed top. A release run points this at its own final database.
ECO_START ?= $(TOP_BUILD)/final.odb
ECO_START_DEF ?= $(TOP_BUILD)/final.def

include tools/eco.mk

# Run an ECO stage only when the hash of its inputs and settings differs from its stamp or an output is missing.
#   $(call eco_stage,NAME,INPUTS,OUTPUTS,SETTINGS,COMMAND)
define eco_stage
$(shell mkdir -p $(ECO_BUILD))$(file >$(ECO_BUILD)/$(1).settings,$(4))
@sum=$$(cat $(2) $(ECO_BUILD)/$(1).settings | sha256sum | cut -d' ' -f1); \
if [ -f $(ECO_BUILD)/$(1).stamp ] && [ "$$(cat $(ECO_BUILD)/$(1).stamp)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
  echo "eco $(1): inputs unchanged, skipped"; \
else \
  rm -f $(ECO_BUILD)/$(1).stamp; \
  echo "eco $(1): running"; start=$$(date +%s); \
  $(5); \
  echo "$$sum" > $(ECO_BUILD)/$(1).stamp; \
  echo "eco $(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

# synthesis of the patched copy, the reference of the ECO's equivalence check
synth-eco:
	$(call eco_stage,synth,$(ECO_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_MACRO_LIB_FILES),$(ECO_NETLIST),\
	  $(LIB_FILES) $(TOP_MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS),\
	  $(call run_synth_eco,$(ECO_BUILD)/synth))

ECO_FLOW := $(TOP_FLOW_COMMON) flow/top/scan_chains.tcl flow/eco/changes.tcl

# new registers and their fan-in from the patched netlist, the address alias and the snapshot select,
# placed among the locked start cells and routed incrementally
edit-eco: synth-eco
	$(call eco_stage,edit,$(ECO_START) $(ECO_NETLIST) $(TOP_FUNC_SDC) $(ECO_FLOW) flow/eco/edit.tcl,\
	  $(ECO_BUILD)/edit.odb,$(LAYOUT_SETTINGS),\
	  $(call run_layout_eco,flow/eco/edit.tcl,TOP_DB=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST),edit))

# setup, hold and slews of the new cells and nets, repaired on extracted wires and routed again
repair-eco: edit-eco
	$(call eco_stage,repair,$(ECO_BUILD)/edit.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(ECO_FLOW) flow/eco/repair.tcl \
	    $(ECO_REPAIR_HOOK) $(TOP_FAST_LIB_FILES),\
	  $(ECO_BUILD)/repair.odb,$(LAYOUT_SETTINGS),\
	  $(call run_layout_eco,flow/eco/repair.tcl,TOP_DB=$(ECO_BUILD)/edit.odb TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	    FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" CLOCK_TREE_BUILT=1 ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK),repair))
