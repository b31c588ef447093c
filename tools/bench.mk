# Simulator recipe of the top bench's saturate run

.PHONY: saturate-run

SATURATE_RUN_BUILD := $(BUILD)/saturate
SATURATE_SIM_THREADS := 2
SATURATE_SIM_TIMEOUT := 600

# The run needs the deposit wrapper as its top, so the sign-off's bench cannot run it. The PLL's
# simulation model stands in for its black box, as in sign-off.
SATURATE_RUN_FILES = tb/txd_codec.sv \
  $(filter-out rtl/txd_pll.sv,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/txd_top.json'))['files']))")) \
  $(LANE_MODELS) $(TOP_MODELS) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  tb/txd_l2_model.sv tb/txd_apb_master.sv tb/txd_top_tb.sv tb/txd_top_sat_tb.sv

# Compile and run the wrapper, and pass only on the bench's own pass line, as the last line.
saturate-run:
	@for file in $(SATURATE_RUN_FILES); do test -f $$file || { echo "saturate run: $$file is missing"; exit 1; }; done
	@mkdir -p $(SATURATE_RUN_BUILD) && printf '%s\n' $(SATURATE_RUN_FILES) > $(SATURATE_RUN_BUILD)/files.f
	@echo "saturate run: simulating txd_top_sat_tb +test=saturate, log in $(SATURATE_RUN_BUILD)/sim.log"
	@status=0; timeout $(SATURATE_SIM_TIMEOUT) $(POPPY) sim --threads $(SATURATE_SIM_THREADS) \
	  --build-threads $(SATURATE_SIM_THREADS) --seed 1 --top txd_top_sat_tb -f $(SATURATE_RUN_BUILD)/files.f \
	  +test=saturate +period_ns=26.042 > $(SATURATE_RUN_BUILD)/sim.log 2>&1 || status=$$?; \
	grep -E '^(\[.*\] (ERROR|saturation|counters)|BENCH)' $(SATURATE_RUN_BUILD)/sim.log || true; \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(SATURATE_RUN_BUILD)/sim.log || \
	    [ "$$(grep -v '^\s*$$' $(SATURATE_RUN_BUILD)/sim.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "saturate run: FAIL with exit code $$status"; exit 1; fi
	@echo "saturate run: pass"
