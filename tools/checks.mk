# Project checks beyond sign-off

.PHONY: checks scan-lane scan-flat xcheck-lane xcheck-top latency vt-lane power-activity

POPPY := poppy
CHECKS_BUILD := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_TIMEOUT := 1800

# netlists and layouts under check
SCAN_NETLIST ?= $(LANE_BUILD)/place.v
SCAN_FLAT_TOP_NETLIST ?= $(BUILD)/top/final.v
SCAN_FLAT_LANE_NETLIST ?= $(LANE_BUILD)/views/txd_lane.v
LANE_SYNTH_NETLIST ?= $(LANE_BUILD)/synth/txd_lane.v
TOP_SYNTH_NETLIST ?= $(BUILD)/top/synth/txd_top.v
VT_LANE_DEF ?= $(LANE_BUILD)/final.def
VT_TOP_DEF ?= $(TOP_BUILD)/final.def
VT_LANE_LEF_FILES ?= $(LEF_FILES)
VT_TOP_LEF_FILES ?= $(TOP_LEF_FILES)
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

# The routed lane keeps its fill and tap cells, of every threshold.
$(CHECKS_BUILD)/cells/empty_%.v: $(CELL_MODEL_DIR)/empty.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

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

# Trace every chain of a hierarchical netlist, flat. Each instance of a module defined in the netlists is
# expanded in place, with its port bits joined to its parent's nets. The chains are traced as in
# scan_trace, and each flop must also belong to the instance and the clock root that the plan gives its
# chain (plan: one owner@root a chain, from chain 0 on). A register without a scan input fails the trace.
define flat_scan_trace
/^[ \t]*endmodule/ { module = ""; text = ""; next }
{ text = text " " $0 }
/;[ \t]*$/ { statement(text); text = "" }

function statement(s,    words, count, keyword, range, cell, slot, rest, pin, net, cut, i) {
  sub(/^[ \t]+/, "", s)
  sub(/;[ \t]*$/, "", s)
  split(s, words, /[ \t]+/)
  if (words[1] == "module") {
    module = words[2]
    sub(/\(.*/, "", module)
    defined[module] = 1
    return
  }
  if (module == "") return

  # declarations
  if (words[1] ~ /^(input|output|inout|wire)$/) {
    keyword = words[1]
    gsub(/[ \t]/, "", s)
    sub(/^(input|output|inout|wire)/, "", s)
    range = ""
    if (s ~ /^\[/) {
      range = substr(s, 2, index(s, "]") - 2)
      s = substr(s, index(s, "]") + 1)
    }
    count = split(s, words, ",")
    for (i = 1; i <= count; i++) {
      width[module, words[i]] = range
      if (keyword != "wire" && !((module SUBSEP words[i]) in declared)) ports[module] = ports[module] " " words[i]
      declared[module, words[i]] = 1
    }
    return
  }
  if (words[1] == "assign") {
    printf "scan trace: an assignment in %s is not read: %s\n", module, s
    failed = 1
    exit 1
  }

  # instances
  cell = words[1]
  slot = ++cells[module]
  kind_of[module, slot] = cell
  name_of[module, slot] = words[2]
  rest = s
  while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
    pin = substr(rest, RSTART + 1, RLENGTH - 2)
    rest = substr(rest, RSTART + RLENGTH)
    cut = index(pin, "(")
    net = substr(pin, cut + 1)
    pin = substr(pin, 1, cut - 1)
    gsub(/[ \t]/, "", net)
    pin_of[module, slot, pin] = net
    pins_of[module, slot] = pins_of[module, slot] " " pin
  }
}

# Expand a connection into single bits, most significant first.
function bits(module, expression, list,    items, count, i, item, total, range, ends, base, bit, step) {
  total = 0
  if (expression ~ /^\{.*\}$/) expression = substr(expression, 2, length(expression) - 2)
  count = split(expression, items, ",")
  for (i = 1; i <= count; i++) {
    item = items[i]
    if (item ~ /\[[0-9]+:[0-9]+\]$/) {
      base = substr(item, 1, index(item, "[") - 1)
      range = substr(item, index(item, "[") + 1)
      sub(/\]$/, "", range)
    } else if (item !~ /\]$/ && width[module, item] != "") {
      base = item
      range = width[module, item]
    } else {
      list[++total] = item
      continue
    }
    split(range, ends, ":")
    step = (ends[1] + 0 >= ends[2] + 0) ? -1 : 1
    for (bit = ends[1] + 0; ; bit += step) {
      list[++total] = base "[" bit "]"
      if (bit == ends[2] + 0) break
    }
  }
  return total
}

# net of an instance's module in the flat design
function flat(prefix, net) {
  if ((prefix SUBSEP net) in bound) return bound[prefix, net]
  return prefix net
}

# Place a module's scan flops, repeaters, clock gates and black-box pins in the flat design.
function expand(module, prefix, owner,    slot, cell, name, child, list, count, p, port, inner, outer, n, m, i, a, y) {
  for (slot = 1; slot <= cells[module]; slot++) {
    cell = kind_of[module, slot]
    name = prefix name_of[module, slot]
    if (cell in defined) {
      child = name "/"
      count = split(ports[cell], list, " ")
      for (p = 1; p <= count; p++) {
        port = list[p]
        if (pin_of[module, slot, port] == "") continue
        delete inner
        delete outer
        n = bits(cell, port, inner)
        m = bits(module, pin_of[module, slot, port], outer)
        if (n != m) {
          printf "scan trace: port %s of %s has %d bits, its connection %d\n", port, name, n, m
          failed = 1
          exit 1
        }
        for (i = 1; i <= n; i++) bound[child, inner[i]] = flat(prefix, outer[i])
      }
      expand(cell, child, name)
      continue
    }
    if (cell !~ /_ASAP7_75t_/) {
      count = split(pins_of[module, slot], list, " ")
      for (p = 1; p <= count; p++) box_pin[flat(prefix, pin_of[module, slot, list[p]])] = name "/" list[p]
      continue
    }
    if (cell ~ /^(DFF|DHL|DLL|SDF)/ && cell !~ /^SDFH/) {
      printf "scan trace: %s is a %s, which has no scan input\n", name, cell
      plain++
    } else if (cell ~ /^SDFH/) {
      if (pin_of[module, slot, "SI"] == "" || pin_of[module, slot, "QN"] == "") {
        printf "scan trace: scan flop %s has no SI or QN connection\n", name
        failed = 1
        exit 1
      }
      flops++
      kind[name] = "flop"
      output[name] = flat(prefix, pin_of[module, slot, "QN"])
      clock_of[name] = flat(prefix, pin_of[module, slot, "CLK"])
      owner_of[name] = owner
      n = flat(prefix, pin_of[module, slot, "SI"])
      loads[n] = loads[n] " " name
    } else if (cell ~ /^(BUF|HB|INV|CKINV|CKBUF)/) {
      a = pin_of[module, slot, "A"]
      y = pin_of[module, slot, "Y"]
      if (a == "" || y == "") continue
      kind[name] = "buffer"
      output[name] = flat(prefix, y)
      inverts[name] = (cell ~ /INV/)
      a = flat(prefix, a)
      loads[a] = loads[a] " " name
      driver[output[name]] = a
      flips[output[name]] = inverts[name]
    } else if (cell ~ /^ICG/) {
      driver[flat(prefix, pin_of[module, slot, "GCLK"])] = flat(prefix, pin_of[module, slot, "CLK"])
    }
  }
}

# Walk a clock back through repeaters and clock gates to a port or a black-box pin. A root seen through
# an odd number of inverters is marked as falling.
function clock_root(net,    depth, parity) {
  parity = 0
  for (depth = 0; depth < 100 && (net in driver); depth++) {
    parity += flips[net]
    net = driver[net]
  }
  if (net in box_pin) net = box_pin[net]
  return (parity % 2) ? net " falling" : net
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
  if (failed) exit 1
  if (!(top in defined)) {
    printf "scan trace: no module %s in the netlists\n", top
    exit 1
  }
  expand(top, "", top)
  chains = split(plan, planned, " ")
  printf "scan trace: %d scan flops in %s, %d chains planned\n", flops, top, chains

  placed = 0
  for (chain = 0; chain < chains; chain++) {
    split(planned[chain + 1], expected, "@")
    net = "scan_in[" chain "]"; parity = 0; size = 0; strays = 0
    while (1) {
      found = 0
      reach(net, parity, chain)
      if (found == 1 && found_id != "end" && found_id ~ /^scan_out/) {
        printf "scan trace: chain %d reaches %s after %d flops\n", chain, found_id, size
        exit 1
      }
      if (found != 1) {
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
      root = clock_root(clock_of[found_id])
      if (owner_of[found_id] != expected[1] || root != expected[2]) {
        if (++strays <= 5) {
          printf "scan trace: chain %d holds %s of %s, clocked from %s, where the plan has %s from %s\n", chain,
            found_id, owner_of[found_id], root, expected[1], expected[2]
        }
      }
      size++; parity = 1 - found_parity; net = output[found_id]
    }
    placed += size
    printf "scan trace: chain %d has %d flops of %s, clocked from %s, %s\n", chain, size, expected[1], expected[2],
      parity ? "inverting" : "not inverting"
    printf " +length%d=%d +invert%d=%d", chain, size, chain, parity > arguments
    if (size == 0 || strays > 0) wrong++
  }
  if (placed != flops || flops == 0 || plain > 0 || wrong > 0) {
    printf "scan trace: %d of %d scan flops are on the chains, %d flops have no scan input, %d chains differ from the plan\n",
      placed, flops, plain, wrong
    exit 1
  }
  printf "scan trace: all %d scan flops are on the %d chains as planned\n", flops, chains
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

# Trace the chains of the routed top with the routed lane in its four instances, and shift patterns through
# all 22 chains from scan_clk through the PLL bypass.
SCAN_FLAT_PLAN := $(foreach lane,0 1 2 3,$(foreach chain,0 1 2 3,u_lane$(lane)@u_pll/CLK_OUT)) \
  $(foreach chain,0 1 2 3,txd_top@u_pll/CLK_OUT) txd_top@pclk txd_top@ref_clk
SCAN_FLAT_CELLS := $(CHECK_CELLS) $(CHECKS_BUILD)/cells/empty_L.v $(CHECKS_BUILD)/cells/empty_SL.v
SCAN_FLAT_FILES = tests/scan/txd_scan_flat_tb.sv $(SCAN_FLAT_TOP_NETLIST) $(SCAN_FLAT_LANE_NETLIST) $(TOP_MODELS) \
  $(LANE_MODELS) $(SCAN_FLAT_CELLS)

$(CHECKS_BUILD)/scan_flat:
	mkdir -p $@

$(CHECKS_BUILD)/scan_flat/trace.awk: tools/checks.mk | $(CHECKS_BUILD)/scan_flat
	$(file >$@,$(value flat_scan_trace))

scan-flat: $(filter $(CHECKS_BUILD)/%,$(SCAN_FLAT_CELLS)) $(CHECKS_BUILD)/scan_flat/trace.awk
	@for netlist in $(SCAN_FLAT_TOP_NETLIST) $(SCAN_FLAT_LANE_NETLIST); do \
	  test -f $$netlist || { echo "scan-flat: $$netlist is missing"; exit 1; }; done
	@date +%s > $(CHECKS_BUILD)/scan_flat/start
	rm -f $(CHECKS_BUILD)/scan_flat/chains.args
	awk -v top=txd_top -v plan="$(SCAN_FLAT_PLAN)" -v arguments=$(CHECKS_BUILD)/scan_flat/chains.args \
	  -f $(CHECKS_BUILD)/scan_flat/trace.awk $(SCAN_FLAT_LANE_NETLIST) $(SCAN_FLAT_TOP_NETLIST) | tee $(CHECKS_BUILD)/scan_flat/trace.log
	$(call check_sim,scan_flat,txd_scan_flat_tb,$(SCAN_FLAT_FILES),-nospecify $$(cat $(CHECKS_BUILD)/scan_flat/chains.args))
	@echo "scan-flat: done in $$(( $$(date +%s) - $$(cat $(CHECKS_BUILD)/scan_flat/start) )) s"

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
	VT_LANE_DEF=$(VT_LANE_DEF) VT_TOP_DEF=$(VT_TOP_DEF) VT_LANE_LEF_FILES="$(VT_LANE_LEF_FILES)" \
	  VT_TOP_LEF_FILES="$(VT_TOP_LEF_FILES)" VT_LIMIT_PCT=$(VT_LIMIT_PCT) \
	  timeout $(CHECK_TIMEOUT) openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/vt_share.tcl \
	  2>&1 | tee $(CHECKS_BUILD)/vt/lane.log
	grep -q '^vt share: pass' $(CHECKS_BUILD)/vt/lane.log

# Activity of the bench's sustained workload on the routed netlists of both levels, written as SAIF over
# the bench's throughput window by a wrapper around the top testbench. The simulator gives the SAIF the
# length of the whole run, so the window's own length replaces it, or every activity would be diluted.
POWER_BUILD ?= $(BUILD)/power
POWER_SAIF ?= $(POWER_BUILD)/txd_top_workload.saif
POWER_TOP_NETLIST ?= $(BUILD)/top/final.v
POWER_LANE_VIEW_NETLIST ?= $(LANE_BUILD)/views/txd_lane.v
POWER_BENCH := tb/txd_codec.sv tb/txd_l2_model.sv tb/txd_apb_master.sv tb/txd_top_tb.sv tests/power/txd_power_tb.sv

power-activity: $(CHECKS_BUILD)/cells/cells_L.v $(CHECKS_BUILD)/cells/cells_SL.v
	@for file in $(POWER_TOP_NETLIST) $(POWER_LANE_VIEW_NETLIST); do \
	  test -f $$file || { echo "power-activity: $$file is missing"; exit 1; }; done
	mkdir -p $(POWER_BUILD)
	grep -vE '^\s*(FILLER|TAPCELL|DECAP)\w* \w+ \(\);' $(POWER_LANE_VIEW_NETLIST) > $(POWER_BUILD)/txd_lane_logic.v
	printf '%s\n' $(CHECK_CELLS) $(TOP_MODELS) $(LANE_MODELS) $(POWER_TOP_NETLIST) $(POWER_BUILD)/txd_lane_logic.v \
	  $(POWER_BENCH) > $(POWER_BUILD)/files.f
	echo "power-activity: building the workload on the routed netlists, log in $(POWER_BUILD)/build.log"
	timeout $(CHECK_TIMEOUT) $(POPPY) verilate --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint \
	  -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j $(CHECK_THREADS) \
	  --top-module txd_power_tb -Mdir $(POWER_BUILD)/obj -f $(POWER_BUILD)/files.f > $(POWER_BUILD)/build.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/build.log; exit 1; }
	timeout $(CHECK_TIMEOUT) $(POWER_BUILD)/obj/Vtxd_power_tb +test=workload +period_ns=26.042 +saif=$(POWER_SAIF) \
	  2>&1 | tee $(POWER_BUILD)/sim.log
	@window=$$(awk '/^POWER WINDOW/ {print $$4 - $$3}' $(POWER_BUILD)/sim.log); \
	test -n "$$window" && test "$$window" -gt 0 || { echo "power-activity: the workload ended before its window"; exit 1; }; \
	sed -i "0,/(DURATION [0-9]*)/s//(DURATION $$window)/" $(POWER_SAIF); \
	grep -q "(DURATION $$window)" $(POWER_SAIF) || { echo "power-activity: no duration in $(POWER_SAIF)"; exit 1; }; \
	echo "power-activity: $(POWER_SAIF) covers $$window ps"
