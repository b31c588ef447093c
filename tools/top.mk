# Tool recipes of the shared top

# synthesis of the top, the lanes and the PLL as black boxes from their Liberty
run_synth_top = mkdir -p $(1) && SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_FUNC_SDC) MACRO_LIB_FILES="$(TOP_MACRO_LIB_FILES)" LEF_FILES="$(TOP_LEF_FILES)" \
  $(GATESYN) tools/synth.tcl top $(1) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# one layout stage, one session of the router's OpenROAD shell, threads pinned
run_layout_top = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FUNC_SDC) \
  TOP_LEF_FILES="$(TOP_LEF_FILES)" TOP_MACRO_LIB_FILES="$(TOP_MACRO_LIB_FILES)" $(2) \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(TOP_BUILD)/$(3).log $(1) > /dev/null 2>&1 \
  || { tail -30 $(TOP_BUILD)/$(3).log; exit 1; }; \
  ! grep -E '^\[?ERROR' $(TOP_BUILD)/$(3).log
