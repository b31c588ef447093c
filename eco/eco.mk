# Beat counter ECO: patched copy of the sources and its bench runs

.PHONY: eco-src eco-apb eco-bench

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/beat_count.patch
ECO_DIRS := rtl tb models tests doc
ECO_INPUTS = $(sort $(shell find $(ECO_DIRS) -type f)) $(ECO_PATCH)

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

# Copy the released sources and apply the patch. A hunk that does not apply stops the stage, and no
# half-patched copy is left behind.
eco-src:
	$(call eco_stage,src,$(ECO_INPUTS),$(ECO_SRC)/rtl/txd_top.sv,$(ECO_DIRS),\
	  rm -rf $(ECO_SRC) $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r $(ECO_DIRS) $(ECO_SRC).new/ && \
	  patch -p1 -d $(ECO_SRC).new --batch --forward --no-backup-if-mismatch -r - < $(ECO_PATCH) \
	    > $(ECO_BUILD)/patch.log 2>&1 || { cat $(ECO_BUILD)/patch.log; echo "eco src: $(ECO_PATCH) does not apply"; \
	    rm -rf $(ECO_SRC).new; exit 1; }; \
	  cat $(ECO_BUILD)/patch.log && mv $(ECO_SRC).new $(ECO_SRC))

# The patched top bench. The PLL's simulation model stands in for its black box, as in sign-off.
ECO_RTL_FILES = $(filter-out $(ECO_SRC)/rtl/txd_pll.sv,$(addprefix $(ECO_SRC)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('designs/txd_top.json'))['files']))")))
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,tb/txd_codec.sv tb/txd_l2_model.sv tb/txd_apb_master.sv tb/txd_top_tb.sv)
ECO_MODEL_FILES := $(addprefix $(ECO_SRC)/,models/fakeram7_64x256.v models/fakeregfile_64x64.v \
  models/fakeram_256x128.v models/fakeram7_256x34.v models/txd_pll.sv)
ECO_FILES = $(ECO_SRC)/tb/txd_codec.sv $(ECO_RTL_FILES) $(ECO_MODEL_FILES) $(ECO_CELL_FILES) \
  $(filter-out $(ECO_SRC)/tb/txd_codec.sv,$(ECO_BENCH_FILES))
# The kit's clock gate cell, which the RTL instantiates
ECO_CELL_FILES := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO_PERIOD := +period_ns=26.042

# The register run first, then the other runs of the top bench, all short
ECO_RUNS := apb workload workload_slow misses backpressure pll reset_core reset_apb reset_ref reset_all \
  random_1 random_2
eco_plusargs = $(if $(filter random_%,$(1)),+test=random +seed=$(patsubst random_%,%,$(1)),+test=$(1))

include tools/eco.mk

# Run one bench run of the patched copy, and pass only on its own pass line.
#   $(call eco_run,RUN)
define eco_run
$(call eco_stage,run_$(1),$(ECO_FILES),$(ECO_BUILD)/runs/$(1).log,$(call eco_plusargs,$(1)) $(ECO_PERIOD) $(ECO_SIM_SETTINGS),\
  mkdir -p $(ECO_BUILD)/runs && printf '%s\n' $(ECO_FILES) > $(ECO_BUILD)/runs/files.f && \
  echo "eco run $(1): $(call eco_plusargs,$(1)) (log in $(ECO_BUILD)/runs/$(1).log)" && \
  status=0 && $(call run_eco_sim,txd_top_tb,$(ECO_BUILD)/runs/files.f,$(call eco_plusargs,$(1)) $(ECO_PERIOD),\
    $(ECO_BUILD)/runs/$(1).log.new) || status=$$?; \
  grep -E '^(\[.*\] (ERROR|counters|flush|registers)|BENCH|FIGURE)' $(ECO_BUILD)/runs/$(1).log.new || true; \
  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(ECO_BUILD)/runs/$(1).log.new || \
    [ "$$(grep -v '^\s*$$' $(ECO_BUILD)/runs/$(1).log.new | tail -n 1)" != "BENCH PASS" ]; then \
    mv $(ECO_BUILD)/runs/$(1).log.new $(ECO_BUILD)/runs/$(1).fail.log; \
    echo "eco run $(1): FAIL with exit code $$status (log in $(ECO_BUILD)/runs/$(1).fail.log)"; exit 1; fi; \
  mv $(ECO_BUILD)/runs/$(1).log.new $(ECO_BUILD)/runs/$(1).log)
endef

# the register run of the patched bench, which CI runs
eco-apb: eco-src
	$(call eco_run,apb)

# every run of the patched top bench
eco-bench: eco-src
	@failed=""; \
	for run in $(ECO_RUNS); do \
	  $(MAKE) --no-print-directory eco-run-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco bench: failed runs:$$failed"; exit 1; fi; \
	echo "eco bench: all $(words $(ECO_RUNS)) runs passed"

eco-run-%: eco-src
	$(call eco_run,$*)
