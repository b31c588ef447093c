# Tool recipes of the top's layout ECO
# Release 1.5 (commit 92f7cc2) runs it. The counters saturate in the RTL since, so no make file includes it.

# One ECO stage, one session of the router's OpenROAD shell with the top's settings, threads pinned. Its
# results go to the ECO's folder, and the log is searched for errors and unmatched constraints.
#   $(call run_layout_eco,SCRIPT,EXTRA ENVIRONMENT,LOG STEM)
run_layout_eco = TOP_BUILD=$(ECO_BUILD) TOP_SDC=$(TOP_FUNC_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) \
  TOP_LEF_FILES="$(TOP_LEF_FILES)" TOP_MACRO_LIB_FILES="$(TOP_MACRO_LIB_FILES)" $(2) \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(ECO_BUILD)/$(3).log $(1) > /dev/null 2>&1 \
  || { tail -30 $(ECO_BUILD)/$(3).log; exit 1; }; \
  if grep -E '^\[?ERROR|STA-(0366|0349|0350|0351|0352|0471)|not found\.' $(ECO_BUILD)/$(3).log; then \
    echo "eco $(3): errors or unmatched constraints"; exit 1; fi

# GDS merge of the ECO's DEF in KLayout, as the top's finish does it, with the technology file and log
# in the ECO's folder
#   $(call run_gds_merge_eco,DEF,GDS FILES,OUTPUT)
run_gds_merge_eco = python3 $(FLOW_UTILS)/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(ECO_BUILD)/klayout.lyt --lef-files $(TOP_LEF_FILES) --reference-dir $(ECO_BUILD) > $(ECO_BUILD)/gds.log 2>&1 && \
  GDS_ALLOW_EMPTY='fake.*|txd_pll' klayout -zz -rd design_name=txd_top -rd in_def=$(1) -rd in_files="$(2)" -rd seal_file="" \
  -rd out_file=$(3) -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_UTILS)/def2stream.py \
  >> $(ECO_BUILD)/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/gds.log; exit 1; }; \
  if grep -E '^\[ERROR|Error' $(ECO_BUILD)/gds.log; then echo "eco gds: merge errors"; exit 1; fi
