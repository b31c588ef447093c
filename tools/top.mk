# Tool recipes of the shared top

# synthesis of the top, the lanes and the PLL as black boxes from their Liberty
run_synth_top = mkdir -p $(1) && SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_FUNC_SDC) MACRO_LIB_FILES="$(TOP_MACRO_LIB_FILES)" LEF_FILES="$(TOP_LEF_FILES)" \
  $(GATESYN) tools/synth.tcl top $(1) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# One layout stage, one session of the router's OpenROAD shell, threads pinned. A constraint that matches
# nothing is only a warning of the timer, so the log is searched for those too.
#   $(call run_layout_top,SCRIPT,EXTRA ENVIRONMENT,LOG STEM)
run_layout_top = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FUNC_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) \
  TOP_LEF_FILES="$(TOP_LEF_FILES)" TOP_MACRO_LIB_FILES="$(TOP_MACRO_LIB_FILES)" $(2) \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(TOP_BUILD)/$(3).log $(1) > /dev/null 2>&1 \
  || { tail -30 $(TOP_BUILD)/$(3).log; exit 1; }; \
  if grep -E '^\[?ERROR|STA-(0366|0349|0350|0351|0352|0471)|not found\.' $(TOP_BUILD)/$(3).log; then \
    echo "top $(3): errors or unmatched constraints"; exit 1; fi

# early lane views from the placed lane, one corner a session
#   $(call run_lane_views,CORNER,CELL LIBRARIES,write_lef or empty)
run_lane_views = LANE_DB=$(LANE_BUILD)/place.odb LANE_SDC=$(LANE_FUNC_SDC) VIEW_DIR=$(LANE_EARLY_VIEWS) \
  VIEW_CORNER=$(1) VIEW_LIBS="$(2) $(MACRO_LIB_FILES)" WRITE_LEF=$(3) \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(LANE_EARLY_VIEWS)/views_$(1).log flow/top/lane_views.tcl \
  > /dev/null 2>&1 || { tail -30 $(LANE_EARLY_VIEWS)/views_$(1).log; exit 1; }

# GDS merge in KLayout, under a technology file whose LEF paths are absolute
#   $(call run_gds_merge,DEF,GDS FILES,OUTPUT)
run_gds_merge = python3 $(FLOW_UTILS)/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEF_FILES) --reference-dir $(TOP_BUILD) > $(TOP_BUILD)/gds.log 2>&1 && \
  GDS_ALLOW_EMPTY='fake.*|txd_pll' klayout -zz -rd design_name=txd_top -rd in_def=$(1) -rd in_files="$(2)" -rd seal_file="" \
  -rd out_file=$(3) -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_UTILS)/def2stream.py \
  >> $(TOP_BUILD)/gds.log 2>&1 || { tail -30 $(TOP_BUILD)/gds.log; exit 1; }; \
  if grep -E '^\[ERROR|Error' $(TOP_BUILD)/gds.log; then echo "top gds: merge errors"; exit 1; fi
FLOW_UTILS ?= /opt/orfs/flow/util

# flat checks in the router's shell, which times both levels in half a minute
#   $(call run_flat,SCRIPT,LOG STEM,EXTRA ENVIRONMENT)
run_flat = status=0; $(FLAT_INPUTS) $(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(FLAT_BUILD)/$(2).log \
  $(1) > /dev/null 2>&1 || status=$$?; grep -E '^(PASS|FAIL|flat|clock|  boundary)' $(FLAT_BUILD)/$(2).log || true; \
  test $$status -eq 0
