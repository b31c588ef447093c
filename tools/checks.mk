# Project checks beyond sign-off

.PHONY: checks scan-lane xcheck-lane xcheck-top latency vt-lane

POPPY := poppy
CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_TIMEOUT := 1800

# netlists and layouts under check
SCAN_NETLIST ?= $(LANE_BUILD)/place.v
LANE_SYNTH_NETLIST ?= $(LANE_BUILD)/synth/txd_lane.v
TOP_SYNTH_NETLIST ?= $(BUILD)/top/synth/txd_top.v
VT_DEF ?= $(LANE_BUILD)/final.def
VT_LEF_FILES ?= $(LEF_FILES)
VT_LIMIT_PCT ?= 28
LATENCY_SET ?= boundary
LATENCY_ARGS ?=

# The kit has Verilog models of its RVT cells only. LVT and SLVT cells have the same logic, so their
# models are the RVT ones renamed, without the primitives that the RVT files already define.
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
CHECK_CELLS := $(CELL_MODELS) $(CHECKS_BUILD)/cells/cells_L.v $(CHECKS_BUILD)/cells/cells_SL.v $(CELL_MODEL_DIR)/empty.v
LANE_MODELS := models/fakeram7_64x256.v models/fakeregfile_64x64.v
TOP_MODELS := models/fakeram_256x128.v models/fakeram7_256x34.v models/txd_pll.sv

$(CHECKS_BUILD)/cells/cells_%.v: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "checks: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	mkdir -p $(@D)
	for model in $(CELL_MODELS); do \
	  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model; \
	done | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp
	mv $@.tmp $@

# Compile and run one testbench, and pass only on its own pass line.
#   $(call check_sim,NAME,TOP,FILES,OPTIONS)
define check_sim
@for file in $(3); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
mkdir -p $(CHECKS_BUILD)/$(1)
printf '%s\n' $(3) > $(CHECKS_BUILD)/$(1)/files.f
echo "$(1): simulating $(2), log in $(CHECKS_BUILD)/$(1)/sim.log"
timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 \
  --top $(2) -f $(CHECKS_BUILD)/$(1)/files.f $(4) 2>&1 | tee $(CHECKS_BUILD)/$(1)/sim.log
grep -q '^CHECK PASS' $(CHECKS_BUILD)/$(1)/sim.log || { echo "$(1): no pass line"; exit 1; }
endef

# Trace each chain of a netlist from scan_in[k] through SI and QN to scan_out[k], passing buffers and
# inverters, and write the length and inversion of each chain as plusargs for the scan testbench.
define scan_trace
{ text = text " " $0 }
/;[ \t]*$/ { statement(text); text = "" }

function statement(s,    words, cell, name, rest, pin, net, a, y, si, qn, cut) {
  sub(/^[ \t]+/, "", s)
  split(s, words, /[ \t]+/)
  cell = words[1]
  name = words[2]
  if (cell !~ /_ASAP7_75t_/) return
  rest = s
  while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
    pin = substr(rest, RSTART + 1, RLENGTH - 2)
    rest = substr(rest, RSTART + RLENGTH)
    cut = index(pin, "(")
    net = substr(pin, cut + 1)
    pin = substr(pin, 1, cut - 1)
    gsub(/[ \t]/, "", net)
    if (pin == "A") a = net
    if (pin == "Y") y = net
    if (pin == "SI") si = net
    if (pin == "QN") qn = net
  }
  if (cell ~ /^SDFH/) {
    flops++
    kind[name] = "flop"; output[name] = qn
    loads[si] = loads[si] " " name
  } else if (cell ~ /^(BUF|HB|INV|CKINV|CKBUF)/ && a != "" && y != "") {
    kind[name] = "buffer"; output[name] = y; inverts[name] = (cell ~ /INV/)
    loads[a] = loads[a] " " name
  }
}

function reach(net, parity, chain,    items, count, i) {
  if (net ~ /^scan_out\[/) {
    found++; found_id = (net == "scan_out[" chain "]") ? "end" : net; found_parity = parity
  }
  count = split(loads[net], items, " ")
  for (i = 1; i <= count; i++) {
    if (kind[items[i]] == "flop") {
      found++; found_id = items[i]; found_parity = parity
    } else {
      reach(output[items[i]], (parity + inverts[items[i]]) % 2, chain)
    }
  }
}

END {
  placed = 0
  for (chain = 0; chain < chains; chain++) {
    net = "scan_in[" chain "]"; parity = 0; size = 0
    while (1) {
      found = 0
      reach(net, parity, chain)
      if (found != 1 || (found_id != "end" && found_id ~ /^scan_out/)) {
        printf "scan trace: chain %d splits or stops at net %s after %d flops\n", chain, net, size
        exit 1
      }
      if (found_id == "end") {
        parity = found_parity
        break
      }
      if (seen[found_id]++) {
        printf "scan trace: chain %d passes %s twice\n", chain, found_id
        exit 1
      }
      size++; parity = 1 - found_parity; net = output[found_id]
    }
    placed += size
    printf "scan trace: chain %d has %d flops, %s\n", chain, size, parity ? "inverting" : "not inverting"
    printf " +length%d=%d +invert%d=%d", chain, size, chain, parity > arguments
  }
  if (placed != flops || flops == 0) {
    printf "scan trace: %d of %d scan flops are on the chains\n", placed, flops
    exit 1
  }
}
endef

# all of the checks, one after another
checks: scan-lane xcheck-lane xcheck-top latency vt-lane

$(CHECKS_BUILD)/scan:
	mkdir -p $@

$(CHECKS_BUILD)/scan/trace.awk: tools/checks.mk | $(CHECKS_BUILD)/scan
	$(file >$@,$(value scan_trace))

scan-lane: $(CHECKS_BUILD)/cells/cells_L.v $(CHECKS_BUILD)/cells/cells_SL.v $(CHECKS_BUILD)/scan/trace.awk
	@test -f $(SCAN_NETLIST) || { echo "scan-lane: $(SCAN_NETLIST) is missing"; exit 1; }
	awk -v chains=4 -v arguments=$(CHECKS_BUILD)/scan/chains.args -f $(CHECKS_BUILD)/scan/trace.awk $(SCAN_NETLIST)
	$(call check_sim,scan,txd_scan_tb,tests/scan/txd_scan_tb.sv $(SCAN_NETLIST) $(LANE_MODELS) $(CHECK_CELLS),\
	  -nospecify $$(cat $(CHECKS_BUILD)/scan/chains.args))

xcheck-lane: $(CHECKS_BUILD)/cells/cells_L.v $(CHECKS_BUILD)/cells/cells_SL.v
	$(call check_sim,xcheck_lane,txd_xcheck_lane_tb,tests/xcheck/txd_xcheck_tb.sv $(LANE_SYNTH_NETLIST) $(LANE_MODELS) $(CHECK_CELLS),\
	  -nospecify)

xcheck-top: $(CHECKS_BUILD)/cells/cells_L.v $(CHECKS_BUILD)/cells/cells_SL.v
	$(call check_sim,xcheck_top,txd_xcheck_top_tb,tests/xcheck/txd_xcheck_tb.sv $(TOP_SYNTH_NETLIST) $(LANE_SYNTH_NETLIST) \
	  $(TOP_MODELS) $(LANE_MODELS) $(CHECK_CELLS),-nospecify)

# The top and lane lists share the package and the clock gate. Sorting their union drops the copies,
# and the package is put first because every unit imports it.
latency:
	$(call check_sim,latency,txd_latency_tb,rtl/txd_pkg.sv $(filter-out rtl/txd_pkg.sv,$(sort $(TOP_RTL) $(LANE_RTL))) \
	  $(TOP_MODELS) $(LANE_MODELS) $(CELL_MODELS) tests/latency/txd_latency_tb.sv,\
	  +cases=tests/cases/$(LATENCY_SET) $(LATENCY_ARGS))

vt-lane:
	mkdir -p $(CHECKS_BUILD)/vt
	VT_DEF=$(VT_DEF) VT_LEF_FILES="$(VT_LEF_FILES)" VT_LIMIT_PCT=$(VT_LIMIT_PCT) \
	  timeout $(CHECK_TIMEOUT) openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/vt_share.tcl \
	  2>&1 | tee $(CHECKS_BUILD)/vt/lane.log
	grep -q '^vt share: pass' $(CHECKS_BUILD)/vt/lane.log
