# Counter saturation ECO: patched copy of the sources and its bench runs
# Release 1.5 (commit 92f7cc2) runs it. The counters saturate in the RTL since, so no make file includes it.

.PHONY: saturate-src saturate-bench saturate-verilator saturate-synth

SATURATE_BUILD := $(BUILD)/eco
SATURATE_SRC := $(SATURATE_BUILD)/src
SATURATE_PATCH := eco/saturate.patch
SATURATE_DIRS := rtl tb models tests doc
SATURATE_INPUTS = $(sort $(shell find $(SATURATE_DIRS) -type f)) $(SATURATE_PATCH)

# Run a stage only when the hash of its inputs and settings differs from its stamp or an output is missing.
#   $(call saturate_stage,NAME,INPUTS,OUTPUTS,SETTINGS,COMMAND)
define saturate_stage
$(shell mkdir -p $(SATURATE_BUILD))$(file >$(SATURATE_BUILD)/$(1).settings,$(4))
@sum=$$(cat $(2) $(SATURATE_BUILD)/$(1).settings | sha256sum | cut -d' ' -f1); \
if [ -f $(SATURATE_BUILD)/$(1).stamp ] && [ "$$(cat $(SATURATE_BUILD)/$(1).stamp)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
  echo "saturate $(1): inputs unchanged, skipped"; \
else \
  rm -f $(SATURATE_BUILD)/$(1).stamp; \
  echo "saturate $(1): running"; start=$$(date +%s); \
  $(5); \
  echo "$$sum" > $(SATURATE_BUILD)/$(1).stamp; \
  echo "saturate $(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

# Copy the released sources and apply the patch. A hunk that does not apply stops the stage, and no
# half-patched copy is left behind.
saturate-src:
	$(call saturate_stage,src,$(SATURATE_INPUTS),$(SATURATE_SRC)/rtl/txd_csr.sv $(SATURATE_SRC)/tb/txd_top_sat_tb.sv,\
	  $(SATURATE_DIRS),\
	  rm -rf $(SATURATE_SRC) $(SATURATE_SRC).new && mkdir -p $(SATURATE_SRC).new && \
	  cp -r $(SATURATE_DIRS) $(SATURATE_SRC).new/ && \
	  patch -p1 -d $(SATURATE_SRC).new --batch --forward --no-backup-if-mismatch -r - < $(SATURATE_PATCH) \
	    > $(SATURATE_BUILD)/patch.log 2>&1 || { cat $(SATURATE_BUILD)/patch.log; \
	    echo "saturate src: $(SATURATE_PATCH) does not apply"; rm -rf $(SATURATE_SRC).new; exit 1; }; \
	  cat $(SATURATE_BUILD)/patch.log && mv $(SATURATE_SRC).new $(SATURATE_SRC))

# The patched top bench. The PLL's simulation model stands in for its black box, as in sign-off. The
# saturate run needs the deposit wrapper as its top.
SATURATE_RTL_FILES = $(filter-out $(SATURATE_SRC)/rtl/txd_pll.sv,$(addprefix $(SATURATE_SRC)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('designs/txd_top.json'))['files']))")))
SATURATE_MODEL_FILES := $(addprefix $(SATURATE_SRC)/,models/fakeram7_64x256.v models/fakeregfile_64x64.v \
  models/fakeram_256x128.v models/fakeram7_256x34.v models/txd_pll.sv)
# the kit's clock gate cell, which the RTL instantiates
SATURATE_CELL_FILES := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SATURATE_BENCH_FILES := $(addprefix $(SATURATE_SRC)/,tb/txd_l2_model.sv tb/txd_apb_master.sv tb/txd_top_tb.sv)
SATURATE_FILES = $(SATURATE_SRC)/tb/txd_codec.sv $(SATURATE_RTL_FILES) $(SATURATE_MODEL_FILES) $(SATURATE_CELL_FILES) \
  $(SATURATE_BENCH_FILES)
SATURATE_WRAPPER := $(SATURATE_SRC)/tb/txd_top_sat_tb.sv
SATURATE_PERIOD := +period_ns=26.042

# The register runs first, then the other runs of the top bench, all short
SATURATE_RUNS := apb saturate workload workload_slow misses backpressure pll reset_core reset_apb reset_ref reset_all \
  random_1 random_2
saturate_plusargs = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1))
saturate_top = $(if $(filter saturate,$(1)),txd_top_sat_tb,txd_top_tb)
saturate_files = $(SATURATE_FILES) $(if $(filter saturate,$(1)),$(SATURATE_WRAPPER))

include tools/eco.mk

# Judge one run's log: pass only on its own pass line, as the last line, with no failure before it.
#   $(call saturate_judge,RUN,LOG STEM,EXIT STATUS)
saturate_judge = if [ $(3) -ne 0 ] || grep -q 'BENCH FAIL' $(2).log.new || \
    [ "$$(grep -v '^\s*$$' $(2).log.new | tail -n 1)" != "BENCH PASS" ]; then \
    mv $(2).log.new $(2).fail.log; \
    echo "saturate run $(1): FAIL with exit code $(3) (log in $(2).fail.log)"; exit 1; fi; \
  mv $(2).log.new $(2).log

# Run one bench run of the patched copy in the simulator.
#   $(call saturate_run,RUN)
define saturate_run
$(call saturate_stage,run_$(1),$(call saturate_files,$(1)),$(SATURATE_BUILD)/runs/$(1).log,\
  $(call saturate_top,$(1)) $(call saturate_plusargs,$(1)) $(SATURATE_PERIOD) $(SATURATE_SIM_SETTINGS),\
  mkdir -p $(SATURATE_BUILD)/runs && printf '%s\n' $(call saturate_files,$(1)) > $(SATURATE_BUILD)/runs/$(1).f && \
  echo "saturate run $(1): $(call saturate_plusargs,$(1)) (log in $(SATURATE_BUILD)/runs/$(1).log)" && \
  status=0 && $(call run_saturate_sim,$(call saturate_top,$(1)),$(SATURATE_BUILD)/runs/$(1).f,\
    $(call saturate_plusargs,$(1)) $(SATURATE_PERIOD),$(SATURATE_BUILD)/runs/$(1).log.new) || status=$$?; \
  grep -E '^(\[.*\] (ERROR|saturation|counters|flush|registers)|BENCH|FIGURE)' $(SATURATE_BUILD)/runs/$(1).log.new || true; \
  $(call saturate_judge,$(1),$(SATURATE_BUILD)/runs/$(1),$$status))
endef

# every run of the patched top bench in the simulator
saturate-bench: saturate-src
	@failed=""; \
	for run in $(SATURATE_RUNS); do \
	  $(MAKE) --no-print-directory saturate-run-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "saturate bench: failed runs:$$failed"; exit 1; fi; \
	echo "saturate bench: all $(words $(SATURATE_RUNS)) runs passed"

saturate-run-%: saturate-src
	$(call saturate_run,$*)

# The same runs in Verilator, as the sign-off builds benches, each top built once
SATURATE_VERILATOR := $(SATURATE_BUILD)/verilator
saturate-verilator: saturate-src
	@mkdir -p $(SATURATE_VERILATOR); \
	for top in txd_top_tb txd_top_sat_tb; do \
	  echo "saturate verilator: building $$top (log in $(SATURATE_VERILATOR)/$$top.build.log)"; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $$top -Mdir $(SATURATE_VERILATOR)/$$top \
	    -j $(THREADS) $(SATURATE_FILES) $$([ $$top = txd_top_sat_tb ] && echo $(SATURATE_WRAPPER)) \
	    > $(SATURATE_VERILATOR)/$$top.build.log 2>&1 || { tail -20 $(SATURATE_VERILATOR)/$$top.build.log; exit 1; }; \
	done; \
	failed=""; \
	for run in $(SATURATE_RUNS); do \
	  top=txd_top_tb; [ $$run = saturate ] && top=txd_top_sat_tb; \
	  plusargs="+test=$$run"; case $$run in random_*) plusargs="+test=random +seed=$${run#random_}";; esac; \
	  log=$(SATURATE_VERILATOR)/$$run; \
	  echo "saturate verilator $$run: $$plusargs (log in $$log.log)"; \
	  status=0; $(SATURATE_VERILATOR)/$$top/V$$top $$plusargs $(SATURATE_PERIOD) > $$log.log.new 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log.log.new || \
	      [ "$$(grep -v -e '^\s*$$' -e '^- ' $$log.log.new | tail -n 1)" != "BENCH PASS" ]; then \
	    mv $$log.log.new $$log.fail.log; echo "saturate verilator $$run: FAIL with exit code $$status"; \
	    failed="$$failed $$run"; else mv $$log.log.new $$log.log; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "saturate verilator: failed runs:$$failed"; exit 1; fi; \
	echo "saturate verilator: all $(words $(SATURATE_RUNS)) runs passed"

# Synthesize the patched top again, as the reference that the layout ECO is proved against. The lanes
# and the PLL stay black boxes, read from the same views as the base top's synthesis.
SATURATE_TOP_RTL = $(foreach u,$(TOP_UNITS),$(SATURATE_SRC)/rtl/$(u).sv)
saturate-synth: TOP_RTL = $(SATURATE_TOP_RTL)
saturate-synth: saturate-src lane-budget-views
	$(call saturate_stage,synth,$(SATURATE_TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_MACRO_LIB_FILES),\
	  $(SATURATE_BUILD)/synth/txd_top.v,$(LIB_FILES) $(TOP_MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS),\
	  $(call run_synth_top,$(SATURATE_BUILD)/synth))
