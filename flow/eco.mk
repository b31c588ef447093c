# BEAT_COUNT ECO on the released top

.PHONY: synth-eco edit-eco repair-eco finish-eco views-eco eco-beat-count signoff-eco picture-eco

ECO_BUILD := $(BUILD)/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_RTL ?= $(foreach u,$(TOP_UNITS),$(ECO_SRC)/rtl/$(u).sv)
ECO_NETLIST := $(ECO_BUILD)/synth/txd_top.v

# The ECO starts from the released routed top. A release run points ECO_START at its own final database,
# whose DEF the top's finish writes beside it. The path names build/top rather than TOP_BUILD, because
# the ECO's checks below pass TOP_BUILD to the top's recipes as the ECO's folder.
ECO_START ?= $(BUILD)/top/final.odb
ECO_START_DEF := $(ECO_START:.odb=.def)

include tools/eco_layout.mk

# Run an ECO stage only when the hash of its inputs and settings differs from its stamp or an output is missing.
#   $(call layout_eco_stage,NAME,INPUTS,OUTPUTS,SETTINGS,COMMAND)
define layout_eco_stage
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

# synthesis of the patched copy, the reference of the ECO's equivalence check. The ECO's own make include
# writes the copy, where it is present.
ECO_SRC_STAGE ?= $(if $(wildcard eco/eco.mk),eco-src)
synth-eco: $(ECO_SRC_STAGE)
	$(call layout_eco_stage,synth,$(ECO_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(TOP_MACRO_LIB_FILES),$(ECO_NETLIST),\
	  $(LIB_FILES) $(TOP_MACRO_LIB_FILES) $(DONT_USE_CELLS) $(SYNTH_SETTINGS),\
	  $(call run_synth_eco,$(ECO_BUILD)/synth))

ECO_FLOW := $(TOP_FLOW_COMMON) flow/top/scan_chains.tcl flow/eco/changes.tcl

# Time the lanes on their extracted models here, as the ECO's sign-off does, not on the budget views of
# the top's own flow. The start cells are locked, so the ECO cannot change a boundary path that those views
# read short, and on release 1.2's start one such path (-21.9 ps at tex_ready) held the repair while the
# new counter's carry still missed by 10.6 ps.
ECO_LAYOUT_STAGES := edit-eco repair-eco finish-eco
$(ECO_LAYOUT_STAGES): TOP_MACRO_LIB_FILES := $(subst $(LANE_BUDGET_VIEWS)/,$(TOP_LANE_VIEWS)/,$(TOP_MACRO_LIB_FILES))
$(ECO_LAYOUT_STAGES): TOP_FAST_LIB_FILES := $(subst $(LANE_BUDGET_VIEWS)/,$(TOP_LANE_VIEWS)/,$(TOP_FAST_LIB_FILES))

# new registers and their fan-in from the patched netlist, the address alias and the snapshot select,
# placed among the locked start cells and routed incrementally
edit-eco: synth-eco
	$(call layout_eco_stage,edit,$(ECO_START) $(ECO_NETLIST) $(TOP_FUNC_SDC) $(ECO_FLOW) flow/eco/edit.tcl,\
	  $(ECO_BUILD)/edit.odb,$(LAYOUT_SETTINGS),\
	  $(call run_layout_eco,flow/eco/edit.tcl,TOP_DB=$(ECO_START) ECO_NETLIST=$(ECO_NETLIST),edit))

# setup, hold and slews of the new cells and nets, repaired on extracted wires and routed again
repair-eco: edit-eco
	$(call layout_eco_stage,repair,$(ECO_BUILD)/edit.odb $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(ECO_FLOW) flow/eco/repair.tcl \
	    $(ECO_REPAIR_HOOK) $(TOP_FAST_LIB_FILES),\
	  $(ECO_BUILD)/repair.odb,$(LAYOUT_SETTINGS),\
	  $(call run_layout_eco,flow/eco/repair.tcl,TOP_DB=$(ECO_BUILD)/edit.odb TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	    FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" CLOCK_TREE_BUILT=1 ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK),repair))

# fill, the final database, netlist and parasitics, and the GDS merged as the top's finish merges it
finish-eco: repair-eco
	$(call layout_eco_stage,finish,$(ECO_BUILD)/repair.odb $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/eco/finish.tcl \
	    $(TOP_CELL_GDS) $(LANE_GDS),\
	  $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds,$(LAYOUT_SETTINGS) $(LANE_GDS),\
	  $(call run_layout_eco,flow/eco/finish.tcl,TOP_DB=$(ECO_BUILD)/repair.odb FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)" \
	    CLOCK_TREE_BUILT=1,finish) && \
	  $(call run_gds_merge_eco,$(ECO_BUILD)/final.def,$(TOP_CELL_GDS) $(LANE_GDS),$(ECO_BUILD)/final.gds))

# Hand-off views of the ECO's top, written as the top's views rule writes them. The ECO changes no port
# or pin, so its abstract must equal the released one, and the stage fails where it does not.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_RELEASED_LEF ?= $(TOP_HANDOFF)/txd_top.lef
ECO_VIEW_FILES := $(foreach f,txd_top.gds txd_top.lef txd_top_ss.lib txd_top_tt.lib txd_top_ff.lib txd_top.v \
  txd_top_ss.spef txd_top_tt.spef txd_top_ff.spef txd_top.func.sdc txd_top.shift.sdc,$(ECO_VIEWS)/$(f))
eco_view_corner = VIEW_LEVEL=top VIEW_DIR=$(ECO_VIEWS) VIEW_SDC=$(ECO_BUILD)/views.sdc VIEW_CORNER=$(2) \
  LIB_FILES="$(call cell_libs,$(1))" TOP_MACRO_LIB_FILES="$(filter-out $(call cell_libs,$(1)),$(call top_corner_libs,$(1),$(2)))"
eco_view_mode = VIEW_LEVEL=top VIEW_DIR=$(ECO_VIEWS) VIEW_SDC=$(1) VIEW_MODE=$(2)

views-eco: finish-eco
	$(call layout_eco_stage,views,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(TOP_FUNC_SDC) \
	    $(TOP_SHIFT_SDC) $(TOP_FLOW_COMMON) flow/top/views.tcl $(ECO_RELEASED_LEF) \
	    $(LANE_FINAL_VIEWS)/txd_lane_tt.lib $(LANE_FINAL_VIEWS)/txd_lane_ff.lib,\
	  $(ECO_VIEW_FILES),$(LAYOUT_SETTINGS) $(call top_corner_libs,TT,tt) $(call top_corner_libs,FF,ff),\
	  mkdir -p $(ECO_VIEWS) && grep -v '^ *set_driving_cell' $(TOP_FUNC_SDC) > $(ECO_BUILD)/views.sdc && \
	  $(call run_layout_eco,flow/top/views.tcl,$(call eco_view_corner,SS,ss),views_ss) && \
	  $(call run_layout_eco,flow/top/views.tcl,$(call eco_view_corner,TT,tt),views_tt) && \
	  $(call run_layout_eco,flow/top/views.tcl,$(call eco_view_corner,FF,ff),views_ff) && \
	  $(call run_layout_eco,flow/top/views.tcl,$(call eco_view_mode,$(TOP_FUNC_SDC),func),views_func) && \
	  $(call run_layout_eco,flow/top/views.tcl,$(call eco_view_mode,$(TOP_SHIFT_SDC),shift),views_shift) && \
	  cp $(ECO_BUILD)/final.v $(ECO_VIEWS)/txd_top.v && cp $(ECO_BUILD)/final.gds $(ECO_VIEWS)/txd_top.gds && \
	  { cmp $(ECO_VIEWS)/txd_top.lef $(ECO_RELEASED_LEF) && echo "eco views: abstract equals $(ECO_RELEASED_LEF)"; } || \
	  { echo "eco views: the abstract differs from $(ECO_RELEASED_LEF)"; exit 1; })

# the whole ECO, from the patched copy's synthesis to the hand-off views
eco-beat-count: views-eco

# A picture of the west part of the ECO's top, with each cell that the ECO added boxed in red. The added
# cells are those of the ECO's DEF that the start's DEF lacks, the new fill left out.
ECO_PICTURE := $(ECO_BUILD)/final.png
def_components = awk '/^COMPONENTS/ {c = 1} /^END COMPONENTS/ {c = 0} c && $$1 == "-" {print $$2}' $(1) | sort > $(2)
picture-eco: finish-eco
	$(call def_components,$(ECO_START_DEF),$(ECO_BUILD)/picture_start.txt)
	$(call def_components,$(ECO_BUILD)/final.def,$(ECO_BUILD)/picture_eco.txt)
	comm -13 $(ECO_BUILD)/picture_start.txt $(ECO_BUILD)/picture_eco.txt | grep -v '^ECO_FILLER_' > $(ECO_BUILD)/picture_added.txt
	QT_QPA_PLATFORM=offscreen ECO_DEF=$(ECO_BUILD)/final.def ECO_ADDED=$(ECO_BUILD)/picture_added.txt \
	  ECO_PICTURE_BASE=$(ECO_BUILD)/picture_base.png ECO_PICTURE_BOXES=$(ECO_BUILD)/picture_boxes.txt \
	  TOP_LEF_FILES="$(TOP_LEF_FILES)" openroad -no_init -no_splash -exit flow/eco/picture.tcl 2>&1 | tee $(ECO_BUILD)/picture.log
	grep -q '^picture: [0-9]* added cells' $(ECO_BUILD)/picture.log
	magick $(ECO_BUILD)/picture_base.png -fill none -stroke red -strokewidth 2 \
	  -draw "$$(tr '\n' ' ' < $(ECO_BUILD)/picture_boxes.txt)" $(ECO_PICTURE)

# The ECO's whole sign-off. ECO_SIGNOFF_CHECKS narrows it to some checks, which report to a folder of
# their own.
ECO_SIGNOFF ?= signoff/txd_top_eco.toml
ECO_SIGNOFF_CHECKS ?=
ECO_SIGNOFF_OUT = $(BUILD)/signoff/txd_top_eco$(if $(ECO_SIGNOFF_CHECKS),.only)
signoff-eco: views-eco check-bump-sources-eco
	signoff run $(ECO_SIGNOFF) -j $(THREADS) -D lane_views=$(TOP_LANE_VIEWS) -D lane_gds=$(LANE_GDS) \
	  -D eco_start=$(ECO_START_DEF) $(if $(ECO_SIGNOFF_CHECKS),--only $(ECO_SIGNOFF_CHECKS)) --out $(ECO_SIGNOFF_OUT) \
	  $(SIGNOFF_ARGS)

# The project's own checks on the ECO's top: flat timing with the port budgets, the clock tree, the PLL's
# keep-out and rail, the workload's power, the scan chains, unknown outputs after reset and the SLVT share
# of the whole design, which the ECO's repair may raise. Each runs the base target's recipe with the ECO's
# netlist, parasitics, DEF, patched bench and folders. TOP_BUILD is passed whole because the flat recipes
# find the top's netlist and parasitics in it, under the file names that the ECO's finish keeps. The
# unknown-state check takes the ECO's routed netlist where the base takes the synthesized one, because the
# ECO exists only as edits on the routed database.
ECO_CHECK_SETTINGS = TOP_BUILD=$(ECO_BUILD) FLAT_BUILD=$(ECO_BUILD)/flat CHECKS_BUILD=$(ECO_BUILD)/checks \
  POWER_BUILD=$(ECO_BUILD)/power SCAN_FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v POWER_TOP_NETLIST=$(ECO_BUILD)/final.v \
  TOP_SYNTH_NETLIST=$(ECO_BUILD)/final.v POWER_BENCH="$(addprefix $(ECO_SRC)/,$(POWER_BENCH))"
ECO_CHECKS := check-bump-sources flat-timing clock-check pll-check power scan-flat xcheck-top vt-lane
ECO_CHECK_TARGETS := $(addsuffix -eco,$(ECO_CHECKS))
.PHONY: $(ECO_CHECK_TARGETS)

$(ECO_CHECK_TARGETS): finish-eco
	$(MAKE) --no-print-directory $(@:-eco=) $(ECO_CHECK_SETTINGS)

# The ECO's part of make signoff, after the base levels and their checks
ECO_SIGNOFF_TARGETS := eco-beat-count signoff-eco $(filter-out check-bump-sources-eco,$(ECO_CHECK_TARGETS))
