# Tool commands and their recipes

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck

# synthesis
SYNTH_EFFORT := medium
SYNTH_SETTINGS := gatesyn effort=$(SYNTH_EFFORT)
run_synth = mkdir -p $(2) && SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) RTL_FILES="$(LANE_RTL)" SDC_FILE=$(LANE_FUNC_SDC) \
  $(GATESYN) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }; \
  $(call count_cells,$(2)/cells.rpt) | tee $(2)/counts.txt

# Count standard cells, registers and SLVT cells from the cell report, whose lines are count, area, cell.
count_cells = awk '$$3 ~ /_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1; if ($$3 ~ /^(DFF|SDF)/) flops += $$1 } \
  END { if (!cells) exit 1; printf "cells %d, registers %d, SLVT %d (%.1f%%)\n", cells, flops, slvt, 100 * slvt / cells }' $(1)

# layout: each stage is one session of the router's OpenROAD shell with the thread count pinned
LAYOUT_SETTINGS := laypnr threads=$(THREADS)
# A constraint that matches nothing is only a warning of the timer (STA-0366 and its kind), so the log is
# searched for those too.
#   $(call run_layout,SCRIPT,LOG STEM,EXTRA ENVIRONMENT)
LAYOUT_HOOK := tools/layout_hook.tcl
run_layout = LANE_BUILD=$(LANE_BUILD) NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_FUNC_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) $(3) \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(2).log $(1) > /dev/null 2>&1 || { tail -30 $(2).log; exit 1; }; \
  if grep -E '^\[ERROR|STA-(0366|0349|0350|0351|0352|0471)|not found\.' $(2).log; then echo "$(2): errors or unmatched constraints"; exit 1; fi

# equivalence of the placed netlist with the RTL, in the real folder because the checker refuses links
EQ_DIR = $(shell realpath -m $(LANE_BUILD)/equivalence)
EQ_LIBS = $(LIB_FILES) $(MACRO_LIB_FILES)
comma := ,
space := $(subst ,, )
equivalence-lane: place-lane
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top txd_lane $(foreach l,$(EQ_LIBS),--lib $(l)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(LANE_RTL) > $(EQ_DIR)/ref.log 2>&1
	LANE_DB=$(LANE_BUILD)/place.odb EQ_NETLIST=$(EQ_DIR)/in/place.v \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(EQ_DIR)/strip.log tools/strip_scan_outputs.tcl > /dev/null 2>&1
	cp -r $(LANE_BUILD)/synth/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/place.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'txd_lane'"; \
	  echo "verilog_design2_top: 'txd_lane'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach l,$(EQ_LIBS),'$(l)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: ['TAPCELL*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# The router's own repair of timing on extracted parasitics and of the markers that detailed routing
# leaves, in place on route.odb
run_mend_route = LANE_BUILD=$(LANE_BUILD) SDC_FILE=$(LANE_FUNC_SDC) LAYOUT_HOOK=$(LAYOUT_HOOK) $(LANE_TWO_CORNERS) \
  $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(LANE_BUILD)/mend.log tools/mend_route.tcl > /dev/null 2>&1 \
  || { tail -30 $(LANE_BUILD)/mend.log; exit 1; }
