BUILD ?= build/flow
SYNTH_DIR = $(BUILD)/synth
SDC_FUNC = constraints/dmu_func.sdc
SDC_SHIFT = constraints/dmu_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/dmu_common.sdc
RTL = $(wildcard rtl/*.sv)
SCAN ?= 1
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/dmu.toml
SIGNOFF_JOBS ?= 6                     # the whole run's memory peaks near 36 GB at 90,000 cells
SIGNOFF_ARGS ?=                       # --release, --record

include tools/tools.mk

STAGE = STAGE_DIR=$(BUILD) SDC_FUNC=$(SDC_FUNC) SCAN=$(SCAN) THREADS=$(THREADS)
FLOOR_SCRIPTS = flow/load.tcl flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/scan_swap.tcl flow/checks.tcl
PLACE_SCRIPTS = flow/open.tcl flow/reports.tcl flow/checks.tcl flow/settings.tcl

# Runs a layout stage into its log, and shows the log's end if it fails.
define layout_stage
	$(STAGE) $(2) $(LAYOUT) $(1) > $(BUILD)/$(3).log 2>&1 || { tail -40 $(BUILD)/$(3).log; exit 1; }
endef

.PHONY: all FORCE model synth outline floorplan gplace resize place tree shift-clock cts grt route eco gds signoff grid-drop picture equiv early bench check-sdc check-macros-case check-floorplan check-floorplan-case ci clean-flow

all: place

# CONTENT STAMPS
# A stage is redone when the content of one of its committed inputs changes,
# not its date, so a fresh checkout over a kept build folder redoes nothing.
# Each stamp holds its file's checksum and is rewritten only when that changes.
STAMPS = build/stamps
stamped = $(patsubst %,$(STAMPS)/%.sha,$(1))
LAYOUT_TOOL_FILES = tools/tools.mk tools/layout_hooks.tcl

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

FORCE:


include scripts/checks.mk
include flow/handoff.mk

# Protocol models, outside CI
model:
	model/run.sh

# SYNTHESIS
synth: $(SYNTH_DIR)/dmu.v
$(SYNTH_DIR)/dmu.v: $(call stamped,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }

# FLOORPLAN
outline: $(SYNTH_DIR)/dmu.v
	NETLIST=$(SYNTH_DIR)/dmu.v $(LAYOUT) flow/outline.tcl 2>&1 | grep OUTLINE

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(SYNTH_DIR)/dmu.v $(call stamped,$(SDC_FILES) $(FLOOR_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/floorplan.tcl,NETLIST=$(SYNTH_DIR)/dmu.v,2_floorplan)

# PLACEMENT
gplace: $(BUILD)/3_1_gplace.odb
$(BUILD)/3_1_gplace.odb: $(BUILD)/2_floorplan.odb $(call stamped,flow/global_place.tcl flow/scan_stitch.tcl $(PLACE_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/global_place.tcl,FROM_STAGE=2_floorplan,3_1_gplace)

resize: $(BUILD)/3_2_resize.odb
$(BUILD)/3_2_resize.odb: $(BUILD)/3_1_gplace.odb $(call stamped,flow/resize.tcl $(PLACE_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/resize.tcl,FROM_STAGE=3_1_gplace,3_2_resize)

place: $(BUILD)/3_3_place.odb
$(BUILD)/3_3_place.odb: $(BUILD)/3_2_resize.odb $(call stamped,flow/detail_place.tcl $(PLACE_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/detail_place.tcl,FROM_STAGE=3_2_resize,3_3_place)

# CLOCK TREE
CORNER_SCRIPTS = flow/open_corners.tcl flow/clocks.tcl flow/cell_mix.tcl flow/reports.tcl flow/checks.tcl flow/settings.tcl

tree: $(BUILD)/4_1_tree.odb
$(BUILD)/4_1_tree.odb: $(BUILD)/3_3_place.odb $(call stamped,flow/cts.tcl $(CORNER_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/cts.tcl,FROM_STAGE=3_3_place,4_1_tree)

# The shift clock is balanced with the shift constraints loaded.
shift-clock: $(BUILD)/4_2_shift.odb
$(BUILD)/4_2_shift.odb: $(BUILD)/4_1_tree.odb $(call stamped,flow/scan_clock.tcl $(CORNER_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/scan_clock.tcl,FROM_STAGE=4_1_tree CLOCK_TREE_BUILT=1 SDC_FUNC=$(SDC_SHIFT),4_2_shift)

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/4_2_shift.odb $(call stamped,flow/cts_repair.tcl $(CORNER_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/cts_repair.tcl,FROM_STAGE=4_2_shift CLOCK_TREE_BUILT=1,4_cts)

# ROUTING
grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb $(call stamped,flow/global_route.tcl $(CORNER_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/global_route.tcl,FROM_STAGE=4_cts CLOCK_TREE_BUILT=1,5_1_grt)

route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(call stamped,flow/route.tcl $(CORNER_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/route.tcl,FROM_STAGE=5_1_grt CLOCK_TREE_BUILT=1,5_route)

# ECO ON THE ROUTED LAYOUT
# Hold is repaired on extracted wires in each mode in turn, shift first, and
# the func round gives the final database. Each round reads the parasitics
# of a session that only extracts.
ECO_SCRIPTS = flow/eco.tcl flow/extract.tcl flow/load_corners.tcl flow/settings.tcl flow/checks.tcl flow/cell_mix.tcl
extract = $(call layout_stage,flow/extract.tcl,FROM_STAGE=$(1) SDC=$(2) SPEF_OUT=$(BUILD)/$(1).$(3).spef TITLE=$(1)_$(3) SLACK_BOUND=$(ECO_REPORT_BOUND),$(1)_extract_$(3))
ECO_REPORT_BOUND = 10

eco: $(BUILD)/6_eco.odb
$(BUILD)/6_1_eco_shift.odb: $(BUILD)/5_route.odb $(call stamped,$(ECO_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call extract,5_route,$(SDC_SHIFT),shift)
	$(call layout_stage,flow/eco.tcl,FROM_STAGE=5_route TO_STAGE=6_1_eco_shift MODE=shift SDC=$(SDC_SHIFT) SPEF_IN=$(BUILD)/5_route.shift.spef,6_1_eco_shift)

$(BUILD)/6_eco.odb: $(BUILD)/6_1_eco_shift.odb
	$(call extract,6_1_eco_shift,$(SDC_FUNC),func)
	$(call layout_stage,flow/eco.tcl,FROM_STAGE=6_1_eco_shift TO_STAGE=6_eco MODE=func SDC=$(SDC_FUNC) SPEF_IN=$(BUILD)/6_1_eco_shift.func.spef,6_eco)
	$(call extract,6_eco,$(SDC_FUNC),func)
	$(call extract,6_eco,$(SDC_SHIFT),shift)
	cp $(BUILD)/6_eco.def $(BUILD)/final.def
	grep -h "^SLACK " $(BUILD)/6_eco_extract_func.log $(BUILD)/6_eco_extract_shift.log

# GDS AND PICTURE
# The memories have no layout in the platform, so they stay empty cells.
gds: $(BUILD)/final.gds $(BUILD)/final.png $(BUILD)/clock.png
$(BUILD)/final.gds: $(BUILD)/6_eco.odb $(call stamped,flow/gds.py $(LAYOUT_TOOL_FILES))
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --top dmu --allow-empty 'fake(ram|regfile).*' \
		--output $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

$(BUILD)/final.png: $(BUILD)/6_eco.odb $(call stamped,flow/picture.tcl $(LAYOUT_TOOL_FILES))
	DEF=$(BUILD)/final.def IMAGE=$@ VIEW=layout RESOLUTION=0.25 $(DRAW) flow/picture.tcl > $(BUILD)/final_picture.log 2>&1 \
		|| { tail -5 $(BUILD)/final_picture.log; exit 1; }

$(BUILD)/clock.png: $(BUILD)/6_eco.odb $(call stamped,flow/picture.tcl $(LAYOUT_TOOL_FILES))
	DEF=$(BUILD)/final.def IMAGE=$@ VIEW=clock RESOLUTION=0.25 $(DRAW) flow/picture.tcl > $(BUILD)/clock_picture.log 2>&1 \
		|| { tail -5 $(BUILD)/clock_picture.log; exit 1; }

# FUNCTIONAL PATCH OF RELEASE 1.0
# Release 1.1 is release 1.0's routed and filled layout with the RTL change
# carried in as a functional ECO. Release 1.0 is rebuilt from its own commit,
# at the thread count that built it, and must give the released layout
# exactly. The new RTL is synthesized, the changed registers' cones are
# copied in and the dead gates swept, only the new cells are placed, and the
# release 1.0 ECO rounds then repair both modes on extracted wires, with
# setup too.
BASE_RELEASE = 1.0
BASE_COMMIT = 4bbfbc5f88fbca6d70ac005e1e8b1dd3d52aebab
BASE_THREADS = 8
BASE_DEF_SHA256 = 3ac028bca3f1e0fe5ce59dc3bfe4d28cf7efc99604dce1f4ca25711fb1ac11a5
BASE = build/base
BASE_FLOW = $(BASE)/src/build/flow
PATCH = build/patch
PATCH_ENDPOINTS = 'u_core.u_replay.resend_valid$$_DFF_P_/D'
PATCH_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/fake*.lib)
PATCH_STAGE = STAGE_DIR=$(PATCH) SCAN=$(SCAN) THREADS=$(THREADS) PATCH=1
patch_stage = $(PATCH_STAGE) $(2) $(LAYOUT) $(1) > $(PATCH)/$(3).log 2>&1 || { tail -40 $(PATCH)/$(3).log; exit 1; }
patch_extract = $(call patch_stage,flow/extract.tcl,FROM_STAGE=$(1) SDC=$(2) SPEF_OUT=$(PATCH)/$(1).$(3).spef TITLE=$(1)_$(3) SLACK_BOUND=$(ECO_REPORT_BOUND),$(1)_extract_$(3))
PATCH_SCRIPTS = flow/patch_dump.tcl flow/patch.py flow/patch_apply.tcl flow/load.tcl flow/load_corners.tcl \
	flow/settings.tcl flow/checks.tcl $(ECO_SCRIPTS)

.PHONY: base patch patch-gds

base: $(BASE)/final.def
$(BASE_FLOW)/final.def:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "base: release $(BASE_RELEASE)'s commit $(BASE_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(BASE)
	mkdir -p $(BASE)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE)/src
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(BASE)/src gds THREADS=$(BASE_THREADS) > $(BASE)/gds.log 2>&1 || { tail -40 $(BASE)/gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(BASE)/seconds

$(BASE)/final.def: $(BASE_FLOW)/final.def $(call stamped,flow/patch_figures.tcl flow/patch_dump.tcl flow/patch_base.py)
	LAYOUT_DB=$(BASE_FLOW)/6_eco.odb $(LAYOUT) flow/patch_figures.tcl > $(BASE)/figures.log 2>&1 || { tail -20 $(BASE)/figures.log; exit 1; }
	NETLIST=$(BASE_FLOW)/synth/dmu.v DUMP=$(BASE)/synth.tsv $(LAYOUT) flow/patch_dump.tcl > $(BASE)/synth_dump.log 2>&1 \
		|| { tail -20 $(BASE)/synth_dump.log; exit 1; }
	python3 flow/patch_base.py --commit $(BASE_COMMIT) --record runs/signoff.csv --figures $(BASE)/figures.log \
		--netlist-dump $(BASE)/synth.tsv --def $(BASE_FLOW)/final.def --def-sha256 $(BASE_DEF_SHA256)
	cp $(BASE_FLOW)/final.def $@

# The new RTL's synthesis, as the flow's.
$(PATCH)/synth/dmu.v: SYNTH_DIR = $(PATCH)/synth
$(PATCH)/synth/dmu.v: $(call stamped,$(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }

$(PATCH)/patch.tcl: $(BASE)/final.def $(PATCH)/synth/dmu.v $(call stamped,$(PATCH_SCRIPTS) $(LAYOUT_TOOL_FILES))
	date +%s > $(PATCH)/start
	LAYOUT_DB=$(BASE_FLOW)/6_eco.odb DUMP=$(PATCH)/base.tsv $(LAYOUT) flow/patch_dump.tcl > $(PATCH)/dump_base.log 2>&1 \
		|| { tail -20 $(PATCH)/dump_base.log; exit 1; }
	NETLIST=$(PATCH)/synth/dmu.v DUMP=$(PATCH)/synth.tsv $(LAYOUT) flow/patch_dump.tcl > $(PATCH)/dump_synth.log 2>&1 \
		|| { tail -20 $(PATCH)/dump_synth.log; exit 1; }
	python3 flow/patch.py --layout $(PATCH)/base.tsv --netlist $(PATCH)/synth.tsv --liberty $(PATCH_LIBERTY) \
		--hold-low scan_en scan_mode --skip-ports 'scan_out.*' --skip-pins SI SE --changed $(PATCH_ENDPOINTS) \
		--tcl $@ --summary $(PATCH)/patch.txt > $(PATCH)/patch.log 2>&1 || { tail -20 $(PATCH)/patch.log; exit 1; }
	grep -v "^PATCH add" $(PATCH)/patch.txt

$(PATCH)/7_1_patch.odb: $(PATCH)/patch.tcl
	ln -sf $(abspath $(BASE_FLOW))/6_eco.odb $(PATCH)/base.odb
	$(call patch_stage,flow/patch_apply.tcl,FROM_STAGE=base TO_STAGE=7_1_patch SDC=$(SDC_FUNC) PATCH_TCL=$(PATCH)/patch.tcl,7_1_patch)
	grep "^patch:" $(PATCH)/7_1_patch.log

$(PATCH)/7_eco.odb: $(PATCH)/7_1_patch.odb
	$(call patch_extract,7_1_patch,$(SDC_SHIFT),shift)
	$(call patch_stage,flow/eco.tcl,FROM_STAGE=7_1_patch TO_STAGE=7_2_eco_shift MODE=shift SDC=$(SDC_SHIFT) SPEF_IN=$(PATCH)/7_1_patch.shift.spef,7_2_eco_shift)
	$(call patch_extract,7_2_eco_shift,$(SDC_FUNC),func)
	$(call patch_stage,flow/eco.tcl,FROM_STAGE=7_2_eco_shift TO_STAGE=7_eco MODE=func SDC=$(SDC_FUNC) SPEF_IN=$(PATCH)/7_2_eco_shift.func.spef,7_eco)
	$(call patch_extract,7_eco,$(SDC_FUNC),func)
	$(call patch_extract,7_eco,$(SDC_SHIFT),shift)
	cp $(PATCH)/7_eco.def $(PATCH)/final.def
	grep -h "^eco:" $(PATCH)/7_2_eco_shift.log $(PATCH)/7_eco.log
	grep -h "^SLACK " $(PATCH)/7_eco_extract_func.log $(PATCH)/7_eco_extract_shift.log

patch: patch-gds
	python3 flow/patch_report.py --start $(BASE)/final.def --patched $(PATCH)/final.def \
		--times $$(cat $(BASE)/seconds) $$(( $$(date -r $(PATCH)/final.def +%s) - $$(cat $(PATCH)/start) )) | tee $(PATCH)/report.txt

patch-gds: $(PATCH)/final.gds $(PATCH)/final.png $(PATCH)/clock.png $(PATCH)/patch.png
$(PATCH)/final.gds: $(PATCH)/7_eco.odb $(call stamped,flow/gds.py $(LAYOUT_TOOL_FILES))
	$(PYTHON_EXE) flow/gds.py --def $(PATCH)/final.def --top dmu --allow-empty 'fake(ram|regfile).*' \
		--output $@ > $(PATCH)/gds.log 2>&1 || { tail -20 $(PATCH)/gds.log; exit 1; }

$(PATCH)/final.png: $(PATCH)/7_eco.odb $(call stamped,flow/picture.tcl $(LAYOUT_TOOL_FILES))
	DEF=$(PATCH)/final.def IMAGE=$@ VIEW=layout RESOLUTION=0.25 $(DRAW) flow/picture.tcl > $(PATCH)/final_picture.log 2>&1 \
		|| { tail -5 $(PATCH)/final_picture.log; exit 1; }

$(PATCH)/patch.png: $(PATCH)/7_eco.odb $(call stamped,flow/picture.tcl $(LAYOUT_TOOL_FILES))
	DEF=$(PATCH)/final.def IMAGE=$@ VIEW=patch RESOLUTION=0.25 $(DRAW) flow/picture.tcl > $(PATCH)/patch_picture.log 2>&1 \
		|| { tail -5 $(PATCH)/patch_picture.log; exit 1; }

$(PATCH)/clock.png: $(PATCH)/7_eco.odb $(call stamped,flow/picture.tcl $(LAYOUT_TOOL_FILES))
	DEF=$(PATCH)/final.def IMAGE=$@ VIEW=clock RESOLUTION=0.25 $(DRAW) flow/picture.tcl > $(PATCH)/clock_picture.log 2>&1 \
		|| { tail -5 $(PATCH)/clock_picture.log; exit 1; }

# The outline and pins are frozen, so the patched layout's abstract must equal
# release 1.0's committed one. The damaged abstract of the hand-off cases
# must fail the comparison.
.PHONY: check-abstract-base check-abstract-base-case
check-abstract-base:
	mkdir -p $(RELEASE)/handoff/base
	git show $(BASE_COMMIT):views/dmu.lef > $(RELEASE)/handoff/base/dmu.lef
	cmp $(RELEASE)/handoff/base/dmu.lef $(RELEASE_ABSTRACT)
	@echo "ABSTRACT PASS: the abstract equals release $(BASE_RELEASE)'s"

check-abstract-base-case:
	mkdir -p $(RELEASE)/handoff/base
	tclsh tests/cases/handoff/damage_lef.tcl $(RELEASE)/handoff/dmu.lef $(RELEASE)/handoff/base/damaged.lef
	! $(MAKE) --no-print-directory check-abstract-base RELEASE_ABSTRACT=$(RELEASE)/handoff/base/damaged.lef

# SIGN-OFF
# From a clean checkout this rebuilds release 1.0's layout from its commit,
# patches it with the current RTL, builds the hand-off views and runs every
# check of the configuration on the patched layout. The project's own checks
# run on the patched database with the sign-off's extracted parasitics, also
# when the command itself fails, and the hand-off timing models are held to
# the layout at each corner.
RELEASE = $(PATCH)
RELEASE_DB = $(RELEASE)/7_eco.odb
RELEASE_ABSTRACT ?= $(RELEASE)/handoff/dmu.lef
RELEASE_HANDOFF = HANDOFF=$(RELEASE)/handoff HANDOFF_DB=$(RELEASE_DB) HANDOFF_GDS=$(RELEASE)/final.gds

signoff: patch
	$(MAKE) --no-print-directory handoff $(RELEASE_HANDOFF)
	status=0; \
	$(MAKE) --no-print-directory check-abstract-base || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(RELEASE) -D base=$(BASE) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks STAGE_DB=$(RELEASE_DB) SPEF_DIR=build/signoff/dmu/parasitics \
		SIGNOFF_TIMING=build/signoff/dmu/timing/shift/FF/sta.tsv || status=1; \
	$(MAKE) --no-print-directory check-correlation SIGNOFF_DIR=build/signoff/dmu \
		ECO_LOGS="$(RELEASE)/7_eco_extract_func.log $(RELEASE)/7_eco_extract_shift.log" || status=1; \
	$(MAKE) --no-print-directory check-liberty $(RELEASE_HANDOFF) || status=1; \
	exit $$status

grid-drop: $(BUILD)/3_3_place.odb flow/grid_drop.tcl
	$(call layout_stage,flow/grid_drop.tcl,FROM_STAGE=3_3_place,grid_drop)
	grep "Net  \|Total power\|Worstcase IR\|Percentage" $(BUILD)/grid_drop.log

picture: $(BUILD)/3_3_place.odb flow/picture.tcl
	DEF=$(BUILD)/placed.def IMAGE=$(BUILD)/placed.png $(DRAW) flow/picture.tcl > $(BUILD)/picture.log 2>&1

# CHECKS
check-floorplan: $(BUILD)/3_3_place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(BUILD)/2_floorplan.def \
		--placed $(BUILD)/3_3_place.def \
		--scan $(SCAN)

# The check must fail on a floorplan whose macro faces the core edge and
# whose request pin stands on the PHY edge.
check-floorplan-case:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan tests/cases/floorplan/macro_faces_edge.def --scan 0 > $(BUILD)/floorplan_case.log
	grep -q "u_ost_bank0 faces the core edge" $(BUILD)/floorplan_case.log
	grep -q "lp_req_valid is on the south edge" $(BUILD)/floorplan_case.log

# Both modes' constraints on the placed design, and a file with a misspelt
# port, which must fail.
check-sdc: $(BUILD)/3_3_place.odb
	$(call layout_stage,flow/check_sdc.tcl,FROM_STAGE=3_3_place SDC_CHECK=$(SDC_FUNC),check_sdc_func)
	$(call layout_stage,flow/check_sdc.tcl,FROM_STAGE=3_3_place SDC_CHECK=$(SDC_SHIFT),check_sdc_shift)
	! $(STAGE) FROM_STAGE=3_3_place SDC_CHECK=tests/cases/sdc/misspelt_port.sdc $(LAYOUT) flow/check_sdc.tcl \
		> $(BUILD)/check_sdc_case.log 2>&1
	grep -q "get_ports lp_req_vaild" $(BUILD)/check_sdc_case.log

# The macro check must fail on a macro moved off its tracks onto another.
check-macros-case: $(BUILD)/2_floorplan.odb
	! $(STAGE) $(LAYOUT) tests/cases/floorplan/macro_off_grid.tcl > $(BUILD)/check_macros_case.log 2>&1
	grep -q "is off the track grid" $(BUILD)/check_macros_case.log
	grep -q "overlaps" $(BUILD)/check_macros_case.log

# Equivalence of the last netlist of the flow to the RTL.
equiv: $(BUILD)/3_3_place.odb flow/equiv_netlist.tcl
	$(call layout_stage,flow/equiv_netlist.tcl,FROM_STAGE=3_3_place OUTPUT=$(BUILD)/3_3_place.equiv.v,equiv_netlist)
	$(EQUIVALENCE) $(BUILD)/3_3_place.equiv.v $(SYNTH_DIR) $(BUILD)/equiv > $(BUILD)/equiv.log 2>&1 || { tail -20 $(BUILD)/equiv.log; exit 1; }
	tail -1 $(BUILD)/equiv.log

early: $(BUILD)/3_3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def

# The testbench on the RTL with its coverage and mutants.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Continuous integration: the testbench, the flow through placement with
# the checks of each stage, the floorplan check and its bad case,
# equivalence of the placed netlist and the early sign-off of the placement.
ci: bench place check-sdc check-macros-case check-floorplan-case check-floorplan equiv early check-four-state check-four-state-case check-scan check-scan-case check-correlation-case \
	check-random-start-case check-latency-kinds-case check-replay-case

clean-flow:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/placed.def $(BUILD)/equiv
