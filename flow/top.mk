# Shared top: synthesis, floorplan, scan, placement, clock tree, routing, ECO, GDS and sign-off

.PHONY: lane-budget-views synth-top floorplan-top scan-top place-top cts-top route-top eco-top finish-top top check-top-floorplan \
  bump-sources check-bump-sources \
  lane-views-early early-top signoff-top flat-timing clock-check pll-check picture-top ir-estimate \
  views-top handoff-lane views-readback port-budgets power

TOP_BUILD := $(BUILD)/top
FLAT_BUILD := $(BUILD)/flat
TOP_NETLIST := $(TOP_BUILD)/synth/txd_top.v
TOP_FUNC_SDC := constraints/txd_top.func.sdc
TOP_SHIFT_SDC := constraints/txd_top.shift.sdc

# top sources; the lanes and the PLL are black boxes, read from their views
TOP_UNITS := txd_pkg txd_top txd_ctl txd_apb txd_csr txd_pllctl txd_rstctl txd_req txd_hcache txd_fetch txd_ret \
  txd_link txd_ram_hdata txd_ram_htag txd_cg txd_sync txd_rst_sync
TOP_RTL ?= $(foreach u,$(TOP_UNITS),rtl/$(u).sv)

# The lane's views come from the lane's own routed run once it has written them, and until then from its
# placed database (lane-views-early). Set TOP_LANE_VIEWS to choose either.
LANE_FINAL_VIEWS := $(LANE_BUILD)/views
LANE_EARLY_VIEWS := $(LANE_BUILD)/views-early
TOP_LANE_VIEWS ?= $(if $(wildcard $(LANE_FINAL_VIEWS)/txd_lane.lef),$(LANE_FINAL_VIEWS),$(LANE_EARLY_VIEWS))
LANE_LEF ?= $(TOP_LANE_VIEWS)/txd_lane.lef
LANE_VIEW_STAGE := $(if $(filter $(LANE_EARLY_VIEWS),$(TOP_LANE_VIEWS)),lane-views-early)

# The top's own flow times the lanes on budget views (scripts/lane_budget_views.py): each lane port's check
# or clock-to-output, at the rising and the falling edge, is what the lane's port budget leaves the top, less
# the top's margin, wherever that is stricter than the lane's extracted model, so that the top's repair keeps
# the budgets. Each group takes the budget of the mode in which it is live, with that mode's clock period,
# so the scan ports hold their shift-mode budgets. A clock-to-output keeps a small slope over the load, so
# that the timer still sees a driver and counts the wire behind the lane pin. The margins are the
# specification's. The top's checks count from the late or early arrival at a lane's clock pin, where the
# flat measurement counts from the mean between them, so each check gets a credit. With these credits the
# flow stayed a few ps stricter than flat timing at the lane inputs' min side (run r50). Sign-off, flat
# timing and the hand-off views time the lanes on their extracted models.
LANE_BUDGET_VIEWS := $(TOP_BUILD)/lane_budget
TOP_BUDGET_MARGIN_MAX ?= 20
TOP_BUDGET_MARGIN_MIN ?= 10
TOP_BUDGET_CREDIT_ss ?= 10
TOP_BUDGET_CREDIT_ff ?= 15
LANE_LIB ?= $(LANE_BUDGET_VIEWS)/txd_lane_ss.lib
LANE_FAST_LIB ?= $(LANE_BUDGET_VIEWS)/txd_lane_ff.lib
lane_budget_view = python3 scripts/lane_budget_views.py --corner $(1) --lib $(TOP_LANE_VIEWS)/txd_lane_$(1).lib \
  --arrival $(TOP_LANE_VIEWS)/txd_lane_$(1).arrival --sdc $(TOP_FUNC_SDC) --shift-sdc $(TOP_SHIFT_SDC) \
  --margin-max $(TOP_BUDGET_MARGIN_MAX) \
  --margin-min $(TOP_BUDGET_MARGIN_MIN) --credit $(TOP_BUDGET_CREDIT_$(1)) --out $(LANE_BUDGET_VIEWS)/txd_lane_$(1).lib

TOP_MACROS := fakeram_256x128 fakeram7_256x34
export TOP_MACRO_LIB_FILES := $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/txd_pll_ss.lib $(LANE_LIB)
export TOP_FAST_LIB_FILES := $(call cell_libs,FF) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/txd_pll_ff.lib \
  $(LANE_FAST_LIB)
export TOP_LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(foreach m,$(TOP_MACROS),$(LEF_DIR)/$(m).lef) views/txd_pll.lef $(LANE_LEF)

# GDS of the cells and of the lane, merged under the top's routed DEF
TOP_CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
LANE_GDS ?= $(LANE_BUILD)/final.gds

include tools/top.mk

# Run a top stage only when the hash of its inputs and settings differs from its stamp or an output is missing.
#   $(call top_stage,NAME,INPUTS,OUTPUTS,SETTINGS,COMMAND)
define top_stage
$(shell mkdir -p $(TOP_BUILD))$(file >$(TOP_BUILD)/$(1).settings,$(4))
@sum=$$(cat $(2) $(TOP_BUILD)/$(1).settings | sha256sum | cut -d' ' -f1); \
if [ -f $(TOP_BUILD)/$(1).stamp ] && [ "$$(cat $(TOP_BUILD)/$(1).stamp)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
  echo "top $(1): inputs unchanged, skipped"; \
else \
  rm -f $(TOP_BUILD)/$(1).stamp; \
  echo "top $(1): running"; start=$$(date +%s); \
  ( $(5) ) || exit 1; \
  echo "$$sum" > $(TOP_BUILD)/$(1).stamp; \
  echo "top $(1): done in $$(( $$(date +%s) - start )) s"; \
fi
endef

# Every stage reads the setup, the hook, the spare tables and the macros' and lanes' Liberty, the budget views
# among them, so a change of any of these redoes it.
TOP_FLOW_COMMON := flow/top/setup.tcl $(LAYOUT_HOOK) flow/common/spares.tcl $(wildcard flow/spares/*.tsv) \
  $(TOP_MACRO_LIB_FILES)

# early lane views: an abstract and one Liberty a corner, each corner in a session of its own
lane-views-early: place-lane
	mkdir -p $(LANE_EARLY_VIEWS)
	$(call run_lane_views,ss,$(LIB_FILES),write_lef)
	$(call run_lane_views,tt,$(call cell_libs,TT),)
	$(call run_lane_views,ff,$(call cell_libs,FF),)

lane-budget-views: $(LANE_VIEW_STAGE)
	$(call top_stage,lane_budget,$(foreach c,ss ff,$(TOP_LANE_VIEWS)/txd_lane_$(c).lib $(TOP_LANE_VIEWS)/txd_lane_$(c).arrival) \
	    $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) constraints/txd_lane.budgets.tsv scripts/lane_budget_views.py scripts/lane_budgets.py,\
	  $(LANE_LIB) $(LANE_FAST_LIB),$(TOP_BUDGET_MARGIN_MAX) $(TOP_BUDGET_MARGIN_MIN) $(TOP_BUDGET_CREDIT_ss) $(TOP_BUDGET_CREDIT_ff),\
	  mkdir -p $(LANE_BUDGET_VIEWS) && $(call lane_budget_view,ss) > $(LANE_BUDGET_VIEWS)/ss.log && \
	    $(call lane_budget_view,ff) > $(LANE_BUDGET_VIEWS)/ff.log && cat $(LANE_BUDGET_VIEWS)/ss.log $(LANE_BUDGET_VIEWS)/ff.log)

synth-top: lane-budget-views
	$(call top_stage,synth,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_MACRO_LIB_FILES),$(TOP_NETLIST),\
	  $(LIB_FILES) $(TOP_MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS),\
	  $(call run_synth_top,$(TOP_BUILD)/synth))

TOP_PIN_TABLE := flow/pins/txd_top.pins.tsv
floorplan-top: synth-top
	$(call top_stage,floorplan,$(TOP_NETLIST) $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_LEF_FILES) \
	    $(PIN_PLACER) $(TOP_PIN_TABLE),\
	  $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def,$(TOP_LEF_FILES) $(LAYOUT_SETTINGS),\
	  $(call run_layout_top,flow/top/floorplan.tcl,,floorplan))

scan-top: floorplan-top
	$(call top_stage,scan,$(TOP_BUILD)/floorplan.odb $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/top/scan.tcl flow/top/scan_chains.tcl flow/lane/scan.tcl \
	    flow/common/buffer_tree.tcl,\
	  $(TOP_BUILD)/scan.odb,$(LAYOUT_SETTINGS),\
	  $(call run_layout_top,flow/top/scan.tcl,TOP_DB=$(TOP_BUILD)/floorplan.odb,scan))

place-top: scan-top
	$(call top_stage,place,$(TOP_BUILD)/scan.odb $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/top/place.tcl,\
	  $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def $(TOP_BUILD)/place.v,$(LAYOUT_SETTINGS),\
	  $(call run_layout_top,flow/top/place.tcl,TOP_DB=$(TOP_BUILD)/scan.odb,place))

cts-top: place-top
	$(call top_stage,cts,$(TOP_BUILD)/place.odb $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/top/cts.tcl flow/top/clock_trunk.tcl flow/top/scan_chains.tcl $(TOP_FAST_LIB_FILES),\
	  $(TOP_BUILD)/cts.odb,$(LAYOUT_SETTINGS),\
	  $(call run_layout_top,flow/top/cts.tcl,TOP_DB=$(TOP_BUILD)/place.odb FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)",cts))

route-top: cts-top
	$(call top_stage,route,$(TOP_BUILD)/cts.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW_COMMON) flow/top/route.tcl,\
	  $(TOP_BUILD)/route.odb,$(LAYOUT_SETTINGS),\
	  $(call run_layout_top,flow/top/route.tcl,TOP_DB=$(TOP_BUILD)/cts.odb TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	    FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" CLOCK_TREE_BUILT=1,route))

# scan_en slews and shift-mode hold, repaired on the routed database and routed again incrementally
eco-top: route-top
	$(call top_stage,eco,$(TOP_BUILD)/route.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(TOP_FLOW_COMMON) flow/top/eco.tcl \
	    $(TOP_FAST_LIB_FILES),\
	  $(TOP_BUILD)/eco.odb,$(LAYOUT_SETTINGS),\
	  $(call run_layout_top,flow/top/eco.tcl,TOP_DB=$(TOP_BUILD)/route.odb TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	    FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" CLOCK_TREE_BUILT=1,eco))

finish-top: eco-top
	$(call top_stage,finish,$(TOP_BUILD)/eco.odb $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/top/finish.tcl $(TOP_CELL_GDS) $(LANE_GDS),\
	  $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds,$(LAYOUT_SETTINGS) $(LANE_GDS),\
	  $(call run_layout_top,flow/top/finish.tcl,TOP_DB=$(TOP_BUILD)/eco.odb FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" CLOCK_TREE_BUILT=1,finish) && \
	  $(call run_gds_merge,$(TOP_BUILD)/final.def,$(TOP_CELL_GDS) $(LANE_GDS),$(TOP_BUILD)/final.gds))

top: finish-top picture-top

# The checks read DEF in OpenROAD, so that they run outside the flow's own shell.
check-top-floorplan: place-top
	TOP_DEF=$(TOP_BUILD)/place.def TOP_LEF_FILES="$(TOP_LEF_FILES)" \
	  openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl 2>&1 | tee $(TOP_BUILD)/check_floorplan.log

picture-top:
	QT_QPA_PLATFORM=offscreen TOP_DEF=$(TOP_BUILD)/final.def TOP_LEF_FILES="$(TOP_LEF_FILES)" \
	  TOP_PICTURE=$(TOP_BUILD)/final.png openroad -no_init -no_splash -exit flow/top/picture.tcl 2>&1 | tee $(TOP_BUILD)/picture.log

# sign-off of the top; the lane's views are passed in, so that the early run works from the placed lane
TOP_SIGNOFF ?= signoff/txd_top.toml
TOP_EARLY_INPUT ?= $(TOP_BUILD)/place.def
early-top: place-top
	signoff run $(TOP_SIGNOFF) -j $(THREADS) -D lane_views=$(TOP_LANE_VIEWS) --early $(TOP_EARLY_INPUT) \
	  --out $(BUILD)/signoff/txd_top.early

# The sign-off feeds the supplies at the bumps of the routed top. Write their places after a change of the
# grid, and stop a sign-off run whose list no longer matches the layout.
bump-sources: finish-top
	python3 scripts/bump_sources.py $(TOP_BUILD)/final.def signoff/txd_top.bumps.toml

check-bump-sources:
	python3 scripts/bump_sources.py $(TOP_BUILD)/final.def $(TOP_BUILD)/bumps.toml
	@diff -q $(TOP_BUILD)/bumps.toml signoff/txd_top.bumps.toml >/dev/null || \
	  { echo "signoff/txd_top.bumps.toml does not match the bumps of $(TOP_BUILD)/final.def: run make bump-sources"; exit 1; }

signoff-top: check-bump-sources
	@for pid in $$(pgrep -f "signoff run .*--out $(BUILD)/signoff/txd_top( |$$)"); do \
	  if [ "$$(readlink /proc/$$pid/cwd)" = "$(CURDIR)" ]; then echo "signoff-top: a run is going in this checkout"; exit 1; fi; \
	done
	signoff run $(TOP_SIGNOFF) -j $(THREADS) -D lane_views=$(TOP_LANE_VIEWS) -D lane_gds=$(LANE_GDS) \
	  --out $(BUILD)/signoff/txd_top $(SIGNOFF_ARGS)

# flat checks across both levels, from the final netlists and parasitics of the top and the lane
LANE_FINAL_NETLIST ?= $(LANE_FINAL_VIEWS)/txd_lane.v
LANE_SLOW_SPEF ?= $(LANE_FINAL_VIEWS)/txd_lane_ss.spef
LANE_FAST_SPEF ?= $(LANE_FINAL_VIEWS)/txd_lane_ff.spef
LANE_SLOW_VIEW ?= $(LANE_FINAL_VIEWS)/txd_lane_ss.lib
LANE_FAST_VIEW ?= $(LANE_FINAL_VIEWS)/txd_lane_ff.lib
TOP_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_INPUTS = FLAT_BUILD=$(FLAT_BUILD) TOP_NETLIST=$(TOP_BUILD)/final.v LANE_NETLIST=$(LANE_FINAL_NETLIST) \
  TOP_SPEF=$(TOP_SPEF) LANE_SLOW_SPEF=$(LANE_SLOW_SPEF) LANE_FAST_SPEF=$(LANE_FAST_SPEF) \
  LANE_SLOW_VIEW=$(LANE_SLOW_VIEW) LANE_FAST_VIEW=$(LANE_FAST_VIEW) \
  SLOW_LIB_FILES="$(LIB_FILES) $(MACRO_LIB_FILES) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/txd_pll_ss.lib" \
  FAST_LIB_FILES="$(call cell_libs,FF) $(MACRO_LIB_FILES) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/txd_pll_ff.lib"

# Each mode and corner is timed in a session of its own, as sign-off times them, since with both corners
# loaded the forwarded clock's latency mixes them. Each session times the top alone against the lane's
# views first, then both levels flat, and writes the boundary paths of the two to
# $(FLAT_BUILD)/boundary_MODE_CORNER.txt. The port budgets follow, and the target fails at the end if any
# of them failed.
flat-timing:
	mkdir -p $(FLAT_BUILD)
	failed=0; \
	for corner in slow fast; do \
	  ( $(call run_flat,scripts/flat_timing.tcl,flat_timing_func_$$corner,FLAT_MODE=func FLAT_SDC=$(TOP_FUNC_SDC) FLAT_CORNERS=$$corner) ) || failed=1; \
	  ( $(call run_flat,scripts/flat_timing.tcl,flat_timing_shift_$$corner,FLAT_MODE=shift FLAT_SDC=$(TOP_SHIFT_SDC) FLAT_CORNERS=$$corner) ) || failed=1; \
	done; \
	$(MAKE) --no-print-directory port-budgets || failed=1; \
	test $$failed -eq 0

# Each corner is timed in a session of its own, so that no arrival mixes the two.
clock-check:
	mkdir -p $(FLAT_BUILD)
	failed=0; \
	( $(call run_flat,scripts/clock_check.tcl,clock_check_slow,FLAT_SDC=$(TOP_FUNC_SDC) FLAT_CORNERS=slow) ) || failed=1; \
	( $(call run_flat,scripts/clock_check.tcl,clock_check_fast,FLAT_SDC=$(TOP_FUNC_SDC) FLAT_CORNERS=fast) ) || failed=1; \
	test $$failed -eq 0

PLL_CHECK_DEF ?= $(TOP_BUILD)/final.def
pll-check:
	mkdir -p $(FLAT_BUILD)
	TOP_DEF=$(PLL_CHECK_DEF) TOP_LEF_FILES="$(TOP_LEF_FILES)" FLAT_BUILD=$(FLAT_BUILD) \
	  LIB_FILES="$(call cell_libs,TT)" PLL_LIB=views/txd_pll_tt.lib \
	  openroad -no_init -no_splash -exit scripts/pll_check.tcl 2>&1 | tee $(FLAT_BUILD)/pll_check.log

# Estimate the static drop of the top's grid at its floorplan, in a minute or two, to judge a change of
# the grid or the bumps before routing. On the grid of run r21 it read 0.01 (VDD) and 0.09 (VSS) points below
# the sign-off.
IR_ESTIMATE_DEF ?= $(TOP_BUILD)/floorplan.def
ir-estimate:
	mkdir -p $(TOP_BUILD)/ir_estimate
	TOP_LEF_FILES="$(TOP_LEF_FILES)" IR_DEF=$(IR_ESTIMATE_DEF) IR_OUT=$(TOP_BUILD)/ir_estimate PLATFORM_DIR=$(PLATFORM_DIR) \
	  IR_UNITS_LIB=$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/ir_estimate.tcl 2>&1 | tee $(TOP_BUILD)/ir_estimate/ir.log | \
	  grep -E '^ir estimate|PSM-00(69|21)'

# Hand-off views of both levels in build/views. Each corner's Liberty and parasitics come from a session of
# its own, and the Liberty from constraints without the port drivers, which would be counted into every arc.
# Each mode's constraints are written as the timer holds them, with the budgets' reference pins resolved.
VIEWS := $(BUILD)/views
TOP_HANDOFF := $(VIEWS)/txd_top
LANE_HANDOFF := $(VIEWS)/txd_lane
TOP_VIEW_FILES := $(foreach f,txd_top.gds txd_top.lef txd_top_ss.lib txd_top_tt.lib txd_top_ff.lib txd_top.v \
  txd_top_ss.spef txd_top_tt.spef txd_top_ff.spef txd_top.func.sdc txd_top.shift.sdc,$(TOP_HANDOFF)/$(f))
LANE_HANDOFF_FILES := $(foreach f,txd_lane.gds txd_lane.lef txd_lane_ss.lib txd_lane_tt.lib txd_lane_ff.lib txd_lane.v \
  txd_lane_ss.spef txd_lane_tt.spef txd_lane_ff.spef txd_lane.func.sdc txd_lane.shift.sdc,$(LANE_HANDOFF)/$(f))

# the top's libraries at one corner: $(call top_corner_libs,SS,ss)
top_corner_libs = $(call cell_libs,$(1)) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/txd_pll_$(2).lib \
  $(LANE_FINAL_VIEWS)/txd_lane_$(2).lib
top_view_corner = VIEW_LEVEL=top VIEW_DIR=$(TOP_HANDOFF) VIEW_SDC=$(TOP_BUILD)/views.sdc VIEW_CORNER=$(2) \
  LIB_FILES="$(call cell_libs,$(1))" TOP_MACRO_LIB_FILES="$(filter-out $(call cell_libs,$(1)),$(call top_corner_libs,$(1),$(2)))"
top_view_mode = VIEW_LEVEL=top VIEW_DIR=$(TOP_HANDOFF) VIEW_SDC=$(1) VIEW_MODE=$(2)

views-top: finish-top views-lane
	$(call top_stage,views,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) \
	    $(TOP_FLOW_COMMON) flow/top/views.tcl $(LANE_FINAL_VIEWS)/txd_lane_tt.lib $(LANE_FINAL_VIEWS)/txd_lane_ff.lib,\
	  $(TOP_VIEW_FILES),$(LAYOUT_SETTINGS) $(call top_corner_libs,TT,tt) $(call top_corner_libs,FF,ff),\
	  mkdir -p $(TOP_HANDOFF) && grep -v '^ *set_driving_cell' $(TOP_FUNC_SDC) > $(TOP_BUILD)/views.sdc && \
	  $(call run_layout_top,flow/top/views.tcl,$(call top_view_corner,SS,ss),views_ss) && \
	  $(call run_layout_top,flow/top/views.tcl,$(call top_view_corner,TT,tt),views_tt) && \
	  $(call run_layout_top,flow/top/views.tcl,$(call top_view_corner,FF,ff),views_ff) && \
	  $(call run_layout_top,flow/top/views.tcl,$(call top_view_mode,$(TOP_FUNC_SDC),func),views_func) && \
	  $(call run_layout_top,flow/top/views.tcl,$(call top_view_mode,$(TOP_SHIFT_SDC),shift),views_shift) && \
	  cp $(TOP_BUILD)/final.v $(TOP_HANDOFF)/txd_top.v && cp $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/txd_top.gds)

# The lane's own views rule writes its abstract, Liberty, parasitics and netlist. The hand-off adds its GDS
# and the constraints of both modes.
lane_view_mode = VIEW_LEVEL=lane VIEW_DIR=$(LANE_HANDOFF) VIEW_SDC=$(1) VIEW_MODE=$(2)
handoff-lane: views-lane
	$(call stage,handoff,$(LANE_VIEW_FILES) $(LANE_BUILD)/final.gds $(LANE_FUNC_SDC) constraints/txd_lane.shift.sdc \
	    flow/top/views.tcl,\
	  $(LANE_HANDOFF_FILES),$(LAYOUT_SETTINGS),\
	  mkdir -p $(LANE_HANDOFF) && \
	  $(call run_layout,flow/top/views.tcl,$(LANE_BUILD)/handoff_func,$(call lane_view_mode,$(LANE_FUNC_SDC),func)) && \
	  $(call run_layout,flow/top/views.tcl,$(LANE_BUILD)/handoff_shift,$(call lane_view_mode,constraints/txd_lane.shift.sdc,shift)) && \
	  cp $(filter-out %.sdc,$(LANE_VIEW_FILES)) $(LANE_HANDOFF)/ && cp $(LANE_BUILD)/final.gds $(LANE_HANDOFF)/txd_lane.gds)

# Read every hand-off view back in a fresh session: each netlist with its parasitics and both modes'
# constraints at every corner, the lane's abstract and timing models under the top's netlist, the top's in
# a wrapper, and both GDS files. The port groups of the routed top are listed beside them.
READ_BUILD := $(VIEWS)/readback
read_corner_libs = $(call cell_libs,$(1)) $(MACRO_LIB_FILES) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) \
  views/txd_pll_$(2).lib $(if $(3),$(LANE_HANDOFF)/txd_lane_$(2).lib)
read_inputs = READ_BUILD=$(READ_BUILD) READ_LEF_FILES="$(filter-out $(LANE_LEF),$(TOP_LEF_FILES)) $(filter-out $(TOP_LEF_FILES),$(LEF_FILES))" \
  READ_LIBS_SS="$(call read_corner_libs,SS,ss,$(2))" READ_LIBS_TT="$(call read_corner_libs,TT,tt,$(2))" \
  READ_LIBS_FF="$(call read_corner_libs,FF,ff,$(2))" VIEW_LEVEL=$(1) VIEW_DIR=$(VIEWS)/txd_$(1)
read_session = $(read_inputs) READ_TASK=$(3) openroad -threads $(THREADS) -no_init -no_splash -exit scripts/read_views.tcl \
  > $(READ_BUILD)/$(1)_$(3).log 2>&1 || failed=1; grep -E '^(PASS|FAIL|readback)' $(READ_BUILD)/$(1)_$(3).log || true

views-readback: handoff-lane views-top
	@mkdir -p $(READ_BUILD)
	@failed=0; \
	$(call read_session,lane,,func); \
	$(call read_session,lane,,shift); \
	$(call read_session,top,lane,func); \
	$(call read_session,top,lane,shift); \
	$(call read_session,top,,abstract); \
	TOP_DEF=$(TOP_BUILD)/final.def TOP_LEF_FILES="$(TOP_LEF_FILES)" PORT_TABLE=$(READ_BUILD)/port_groups.rst \
	  openroad -threads $(THREADS) -no_init -no_splash -exit scripts/port_groups.tcl > $(READ_BUILD)/port_groups.log 2>&1 \
	  || { tail -5 $(READ_BUILD)/port_groups.log; failed=1; }; \
	for level in lane top; do \
	  python3 scripts/read_gds.py $(VIEWS)/txd_$$level/txd_$$level.gds txd_$$level $(VIEWS)/txd_$$level/txd_$$level.lef \
	    > $(READ_BUILD)/$${level}_gds.log 2>&1 || failed=1; cat $(READ_BUILD)/$${level}_gds.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "views-readback: FAIL, logs in $(READ_BUILD)"; exit 1; fi; \
	echo "views-readback: PASS"

# Port budgets of the lanes and the top, each mode and corner in a session of its own: the times at the lane
# pins from the top timed against the lane's views, counted from each lane's mean register arrival in both
# levels flat, and the top's ports flat. The lane alone is timed against its budgets in sessions of its own.
# Tabulated in build/flat/port_budgets.rst. A lane group whose budget the top or the lane does not keep fails
# the target.
port-budgets:
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	for corner in slow fast; do \
	  ( $(call run_flat,scripts/port_budgets.tcl,port_budgets_func_$$corner,FLAT_MODE=func FLAT_SDC=$(TOP_FUNC_SDC) FLAT_CORNERS=$$corner) ) || failed=1; \
	  ( $(call run_flat,scripts/port_budgets.tcl,port_budgets_shift_$$corner,FLAT_MODE=shift FLAT_SDC=$(TOP_SHIFT_SDC) FLAT_CORNERS=$$corner) ) || failed=1; \
	  for mode in func shift; do \
	    ( $(call run_flat,scripts/port_budgets.tcl,port_budgets_alone_$${mode}_$$corner,FLAT_MODE=$$mode LANE_SDC=constraints/txd_lane.$$mode.sdc FLAT_CORNERS=$$corner) ) || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0
	@FLAT_BUILD=$(FLAT_BUILD) BUDGET_TABLE=$(FLAT_BUILD)/port_budgets.rst tclsh scripts/port_budgets.tcl

# Power of the sustained workload at TT and SS, from the routed netlists and parasitics of both levels
POWER_BUILD := $(BUILD)/power
POWER_SAIF := $(POWER_BUILD)/txd_top_workload.saif
power_libs = $(call cell_libs,$(1)) $(MACRO_LIB_FILES) $(foreach m,$(TOP_MACROS),$(LIB_DIR)/$(m).lib) views/txd_pll_$(2).lib
power_inputs = POWER_BUILD=$(POWER_BUILD) POWER_CORNER=$(2) POWER_LIB_FILES="$(call power_libs,$(1),$(2))" \
  POWER_SAIF=$(POWER_SAIF) POWER_SCOPE=txd_power_tb/tb/dut POWER_LANE_NETLIST=$(POWER_BUILD)/txd_lane_logic.v \
  POWER_LANE_SPEF=$(LANE_FINAL_VIEWS)/txd_lane_$(2).spef FLAT_SDC=$(TOP_FUNC_SDC)

power: power-activity
	@mkdir -p $(FLAT_BUILD)
	@failed=0; \
	( $(call run_flat,scripts/power.tcl,power_tt,$(call power_inputs,TT,tt)) ) || failed=1; \
	( $(call run_flat,scripts/power.tcl,power_ss,$(call power_inputs,SS,ss)) ) || failed=1; \
	grep -h '^power [ts]' $(FLAT_BUILD)/power_tt.log $(FLAT_BUILD)/power_ss.log | tee $(POWER_BUILD)/power.txt; \
	test $$failed -eq 0
