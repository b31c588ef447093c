# Counter saturation: the metal-only layout ECO on the released routed top
# Release 1.5 (commit 92f7cc2) runs it. The counters saturate in the RTL since, so no make file includes it.
#
# The ECO starts from the routed top that the base levels build (build/top/final.odb), connects spare cells
# of the counters' groups and routes the changed nets again. It adds, moves, resizes and removes no cell.
# Its results and stamps go to build/eco beside the patched copy and its synthesis (eco/eco.mk).

.PHONY: map-eco edit-eco finish-eco timing-eco views-eco eco-saturate signoff-eco check-spares-eco picture-eco

ECO_BUILD := $(SATURATE_BUILD)

# The start. A release run points ECO_START at its own final database; the netlist and DEF that the top's
# finish writes beside it are read too. The path names build/top rather than TOP_BUILD, because the ECO's
# checks below pass TOP_BUILD to the top's recipes as the ECO's folder.
ECO_START ?= $(BUILD)/top/final.odb
ECO_START_DEF := $(ECO_START:.odb=.def)
ECO_START_NETLIST := $(ECO_START:.odb=.v)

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

include tools/eco_layout.mk

ECO_FLOW := $(TOP_FLOW_COMMON) flow/eco/changes.tcl

# The router's results repeat at a fixed thread count: the top's four.
edit-eco finish-eco timing-eco views-eco: THREADS := 4

# Time the lanes on their extracted models, as the ECO's sign-off does, not on the budget views of the
# top's own flow.
ECO_LAYOUT_STAGES := edit-eco finish-eco
$(ECO_LAYOUT_STAGES): TOP_MACRO_LIB_FILES := $(subst $(LANE_BUDGET_VIEWS)/,$(TOP_LANE_VIEWS)/,$(TOP_MACRO_LIB_FILES))
$(ECO_LAYOUT_STAGES): TOP_FAST_LIB_FILES := $(subst $(LANE_BUDGET_VIEWS)/,$(TOP_LANE_VIEWS)/,$(TOP_FAST_LIB_FILES))

# Where each counter's increment enable and carry stand in the start's netlist, found and checked by
# simulating its gates from the cells' functions
SATURATE_COUNTERS := REQ_COUNT=u_ctl.u_csr.req_count MISS_COUNT=u_ctl.u_csr.miss_count \
  BEAT_COUNT=u_ctl.u_csr.beat_count
ECO_MAP := $(ECO_BUILD)/saturate_map.tsv
map-eco:
	$(call layout_eco_stage,map,$(ECO_START_NETLIST) scripts/saturate_map.py,$(ECO_MAP),\
	  $(call cell_libs,TT) $(SATURATE_COUNTERS),\
	  python3 scripts/saturate_map.py --netlist $(ECO_START_NETLIST) --lib $(call cell_libs,TT) \
	    --counter $(SATURATE_COUNTERS) --out $(ECO_MAP) | tee $(ECO_BUILD)/map.log; test $${PIPESTATUS[0]} -eq 0)

# Spares connected and the changed nets routed again
SATURATE_SPARE_PLACE := counters
edit-eco: map-eco
	$(call layout_eco_stage,edit,$(ECO_START) $(ECO_MAP) $(TOP_FUNC_SDC) $(ECO_FLOW) flow/eco/saturate.tcl,\
	  $(ECO_BUILD)/edit.odb $(ECO_BUILD)/spares_used.tsv,$(LAYOUT_SETTINGS) $(SATURATE_SPARE_PLACE),\
	  $(call run_layout_eco,flow/eco/saturate.tcl,TOP_DB=$(ECO_START) SATURATE_MAP=$(ECO_MAP) \
	    SATURATE_SPARE_PLACE=$(SATURATE_SPARE_PLACE) CLOCK_TREE_BUILT=1,edit) && \
	  grep -E '^eco: ' $(ECO_BUILD)/edit.log)

# The final database, DEF, netlist and parasitics, and the GDS merged as the top's finish merges it. The
# ECO places no cell, so no filler is placed again.
finish-eco: edit-eco
	$(call layout_eco_stage,finish,$(ECO_BUILD)/edit.odb $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/eco/finish.tcl \
	    $(TOP_CELL_GDS) $(LANE_GDS),\
	  $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.gds,\
	  $(LAYOUT_SETTINGS) $(LANE_GDS),\
	  $(call run_layout_eco,flow/eco/finish.tcl,TOP_DB=$(ECO_BUILD)/edit.odb CLOCK_TREE_BUILT=1,finish) && \
	  $(call run_gds_merge_eco,$(ECO_BUILD)/final.def,$(TOP_CELL_GDS) $(LANE_GDS),$(ECO_BUILD)/final.gds))

# Setup and hold of the counters' paths and of the whole top, before and after the ECO, each corner in a
# session of its own on the extracted wires of the start and of the ECO
eco_timing_corner = LIB_FILES="$(call cell_libs,$(1))" \
  TOP_MACRO_LIB_FILES="$(filter-out $(call cell_libs,$(1)),$(call top_corner_libs,$(1),$(2)))"
timing-eco: finish-eco
	$(call layout_eco_stage,timing,$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_START) $(ECO_START:.odb=.spef) \
	    $(TOP_FUNC_SDC) $(TOP_FLOW_COMMON) flow/eco/timing.tcl $(ECO_BUILD)/spares_used.tsv,\
	  $(ECO_BUILD)/timing.txt,$(LAYOUT_SETTINGS) $(call top_corner_libs,SS,ss) $(call top_corner_libs,FF,ff),\
	  $(call run_layout_eco,flow/eco/timing.tcl,TOP_DB=$(ECO_START) TIMING_SPEF=$(ECO_START:.odb=.spef) TIMING_LABEL=start \
	    TIMING_CORNER=ss CLOCK_TREE_BUILT=1 $(call eco_timing_corner,SS,ss),timing_start_ss) && \
	  $(call run_layout_eco,flow/eco/timing.tcl,TOP_DB=$(ECO_START) TIMING_SPEF=$(ECO_START:.odb=.spef) TIMING_LABEL=start \
	    TIMING_CORNER=ff CLOCK_TREE_BUILT=1 $(call eco_timing_corner,FF,ff),timing_start_ff) && \
	  $(call run_layout_eco,flow/eco/timing.tcl,TOP_DB=$(ECO_BUILD)/final.odb TIMING_SPEF=$(ECO_BUILD)/final.spef \
	    TIMING_LABEL=eco TIMING_CORNER=ss CLOCK_TREE_BUILT=1 $(call eco_timing_corner,SS,ss),timing_eco_ss) && \
	  $(call run_layout_eco,flow/eco/timing.tcl,TOP_DB=$(ECO_BUILD)/final.odb TIMING_SPEF=$(ECO_BUILD)/final.spef \
	    TIMING_LABEL=eco TIMING_CORNER=ff CLOCK_TREE_BUILT=1 $(call eco_timing_corner,FF,ff),timing_eco_ff) && \
	  grep -h '^timing ' $(foreach s,start_ss start_ff eco_ss eco_ff,$(ECO_BUILD)/timing_$(s).log) | tee $(ECO_BUILD)/timing.txt)

# Hand-off views of the ECO's top, written as the top's views rule writes them. The ECO changes no port
# or pin, so its abstract must equal the released one, and the stage fails where it does not.
ECO_VIEWS := $(ECO_BUILD)/views
ECO_RELEASED_LEF ?= $(TOP_HANDOFF)/txd_top.lef
ECO_VIEW_FILES := $(foreach f,txd_top.gds txd_top.lef txd_top_ss.lib txd_top_tt.lib txd_top_ff.lib txd_top.v \
  txd_top_ss.spef txd_top_tt.spef txd_top_ff.spef txd_top.func.sdc txd_top.shift.sdc,$(ECO_VIEWS)/$(f))
eco_view_corner = VIEW_LEVEL=top VIEW_DIR=$(ECO_VIEWS) VIEW_SDC=$(ECO_BUILD)/views.sdc VIEW_CORNER=$(2) \
  LIB_FILES="$(call cell_libs,$(1))" TOP_MACRO_LIB_FILES="$(filter-out $(call cell_libs,$(1)),$(call top_corner_libs,$(1),$(2)))"
eco_view_mode = VIEW_LEVEL=top VIEW_DIR=$(ECO_VIEWS) VIEW_SDC=$(1) VIEW_MODE=$(2)

views-eco: finish-eco views-top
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
eco-saturate: saturate-synth views-eco timing-eco picture-eco

# The ECO's whole sign-off. ECO_SIGNOFF_CHECKS narrows it to some checks, which report to a folder of
# their own.
ECO_SIGNOFF ?= signoff/txd_top_eco.toml
ECO_SIGNOFF_CHECKS ?=
ECO_SIGNOFF_OUT = $(BUILD)/signoff/txd_top_eco$(if $(ECO_SIGNOFF_CHECKS),.only)
signoff-eco: check-bump-sources-eco
	signoff run $(ECO_SIGNOFF) -j $(THREADS) -D lane_views=$(TOP_LANE_VIEWS) -D lane_gds=$(LANE_GDS) \
	  -D eco_start=$(ECO_START_DEF) $(if $(ECO_SIGNOFF_CHECKS),--only $(ECO_SIGNOFF_CHECKS)) --out $(ECO_SIGNOFF_OUT) \
	  $(SIGNOFF_ARGS)

# The spares of the ECO's top: the same cells as the start's, those that the ECO lists as used off their
# ties, every other still tied, and what is left at the counters by kind
check-spares-eco:
	python3 scripts/check_spares.py --used txd_top=$(ECO_BUILD)/spares_used.tsv txd_top=$(ECO_BUILD)/final.def

# The project's own checks on the ECO's top: flat timing with the port budgets, the clock tree, the PLL's
# keep-out and rail, the scan chains, unknown outputs after reset and the SLVT share. Each runs the base
# target's recipe with the ECO's netlist, parasitics, DEF and folders. TOP_BUILD is passed whole because
# the flat recipes find the top's netlist and parasitics in it, under the file names that the ECO's finish
# keeps. The unknown-state check takes the ECO's routed netlist where the base takes the synthesized one,
# because the ECO exists only as edits on the routed database.
ECO_CHECK_SETTINGS = TOP_BUILD=$(ECO_BUILD) FLAT_BUILD=$(ECO_BUILD)/flat CHECKS_BUILD=$(ECO_BUILD)/checks \
  SCAN_FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v TOP_SYNTH_NETLIST=$(ECO_BUILD)/final.v
ECO_CHECKS := check-bump-sources flat-timing clock-check pll-check scan-flat xcheck-top vt-lane
ECO_CHECK_TARGETS := $(addsuffix -eco,$(ECO_CHECKS))
.PHONY: $(ECO_CHECK_TARGETS)

$(ECO_CHECK_TARGETS): finish-eco
	$(MAKE) --no-print-directory $(@:-eco=) $(ECO_CHECK_SETTINGS)

# The ECO's part of make signoff, after the base levels and their checks
ECO_SIGNOFF_TARGETS := eco-saturate signoff-eco check-spares-eco $(filter-out check-bump-sources-eco,$(ECO_CHECK_TARGETS))

# Picture of the counters' corner after the ECO: counter registers blue, the spare cells that the ECO
# connects red, free spares dark grey, other cells light grey, the wires of the changed nets green
ECO_PICTURE_WINDOW := 0 14 18 44
picture-eco: finish-eco
	$(PYTHON_EXE) flow/eco/picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/edit_nets.txt $(ECO_BUILD)/spares_used.tsv \
	  "$(ECO_PICTURE_WINDOW)" $(ECO_BUILD)/counters.png $(TOP_LEF_FILES)
