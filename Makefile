BUILD ?= build/flow
SYNTH_DIR = $(BUILD)/synth
SDC_FUNC = constraints/dmu_func.sdc
SDC_SHIFT = constraints/dmu_shift.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/dmu_common.sdc
RTL = $(wildcard rtl/*.sv)
SCAN ?= 1
THREADS ?= 7                          # the layout repeats exactly only at the count that closed it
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

.PHONY: all FORCE model synth outline floorplan gplace resize place tree shift-clock cts grt route eco gds signoff grid-drop picture equiv early bench check-sdc check-macros-case check-floorplan check-floorplan-case check-floorplan-placed-case ci spares-placed revision-ties-placed clean-flow

all: place

include formal/formal.mk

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
include scripts/spares.mk
include scripts/bank_load.mk
include scripts/chain_rate.mk
include scripts/reset_runs.mk
include scripts/census.mk
include scripts/compare.mk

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

# The pins keep the edges, layers and order of release 3.0's abstract, and
# are re-spaced for the new outline.
PIN_REFERENCE = $(BUILD)/pin_reference.lef

$(PIN_REFERENCE):
	mkdir -p $(@D)
	git show $(ABSTRACT_COMMIT):views/dmu.lef > $@.new
	mv $@.new $@

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(SYNTH_DIR)/dmu.v $(PIN_REFERENCE) $(call stamped,$(SDC_FILES) $(FLOOR_SCRIPTS) $(LAYOUT_TOOL_FILES))
	$(call layout_stage,flow/floorplan.tcl,NETLIST=$(SYNTH_DIR)/dmu.v PIN_REFERENCE=$(PIN_REFERENCE),2_floorplan)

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

# RELEASE 1.0
# The frozen ports, pins and outline are judged against release 1.0's
# layout, which is rebuilt from its own commit at the thread count that built
# it and must give the released layout exactly.
BASE_RELEASE = 1.0
BASE_COMMIT = 4bbfbc5f88fbca6d70ac005e1e8b1dd3d52aebab
BASE_THREADS = 8
BASE_DEF_SHA256 = 3ac028bca3f1e0fe5ce59dc3bfe4d28cf7efc99604dce1f4ca25711fb1ac11a5
BASE = build/base
BASE_FLOW = $(BASE)/src/build/flow

.PHONY: base

base: $(BASE)/final.def
$(BASE_FLOW)/final.def:
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { echo "base: release $(BASE_RELEASE)'s commit $(BASE_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(BASE)
	mkdir -p $(BASE)/src
	git archive $(BASE_COMMIT) | tar -x -C $(BASE)/src
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(BASE)/src gds THREADS=$(BASE_THREADS) > $(BASE)/gds.log 2>&1 || { tail -40 $(BASE)/gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(BASE)/seconds

$(BASE)/final.def: $(BASE_FLOW)/final.def $(call stamped,flow/base_figures.tcl flow/base_dump.tcl flow/base_check.py)
	LAYOUT_DB=$(BASE_FLOW)/6_eco.odb $(LAYOUT) flow/base_figures.tcl > $(BASE)/figures.log 2>&1 || { tail -20 $(BASE)/figures.log; exit 1; }
	NETLIST=$(BASE_FLOW)/synth/dmu.v DUMP=$(BASE)/synth.tsv $(LAYOUT) flow/base_dump.tcl > $(BASE)/synth_dump.log 2>&1 \
		|| { tail -20 $(BASE)/synth_dump.log; exit 1; }
	python3 flow/base_check.py --commit $(BASE_COMMIT) --record runs/signoff.csv --figures $(BASE)/figures.log \
		--netlist-dump $(BASE)/synth.tsv --def $(BASE_FLOW)/final.def --def-sha256 $(BASE_DEF_SHA256)
	cp $(BASE_FLOW)/final.def $@

# RELEASE 4.0
# Releases 5.0 and 5.1 keep release 4.0's outline, ports, pins and pin order, which
# are judged against release 4.0's layout rebuilt from that commit in the
# same way. That commit's flow reads release 3.0's abstract from the
# repository.
BASE40_RELEASE = 4.0
BASE40_COMMIT = 223d180c58d3bb4ffc4827d35f24acf119550d3c
BASE40_THREADS = 7
BASE40_DEF_SHA256 = 755cd3605d96b6b885e6fa46f283543378e925657f63113280154aad42662bc0
BASE40 = build/base40
BASE40_FLOW = $(BASE40)/src/build/flow

.PHONY: base40

base40: $(BASE40)/final.def
$(BASE40_FLOW)/final.def:
	@git cat-file -e $(BASE40_COMMIT)^{commit} 2>/dev/null || { echo "base40: release $(BASE40_RELEASE)'s commit $(BASE40_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(BASE40)
	mkdir -p $(BASE40)/src
	git archive $(BASE40_COMMIT) | tar -x -C $(BASE40)/src
	start=$$(date +%s); \
	GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) --no-print-directory -C $(BASE40)/src gds THREADS=$(BASE40_THREADS) \
		> $(BASE40)/gds.log 2>&1 || { tail -40 $(BASE40)/gds.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(BASE40)/seconds

$(BASE40)/final.def: $(BASE40_FLOW)/final.def $(call stamped,flow/base_figures.tcl flow/base_dump.tcl flow/base_check.py)
	LAYOUT_DB=$(BASE40_FLOW)/6_eco.odb $(LAYOUT) flow/base_figures.tcl > $(BASE40)/figures.log 2>&1 || { tail -20 $(BASE40)/figures.log; exit 1; }
	NETLIST=$(BASE40_FLOW)/synth/dmu.v DUMP=$(BASE40)/synth.tsv $(LAYOUT) flow/base_dump.tcl > $(BASE40)/synth_dump.log 2>&1 \
		|| { tail -20 $(BASE40)/synth_dump.log; exit 1; }
	python3 flow/base_check.py --commit $(BASE40_COMMIT) --record runs/signoff.csv --figures $(BASE40)/figures.log \
		--netlist-dump $(BASE40)/synth.tsv --def $(BASE40_FLOW)/final.def --def-sha256 $(BASE40_DEF_SHA256)
	cp $(BASE40_FLOW)/final.def $@

# The outline is new in release 4.0, so the abstract is held to release
# 3.0's pin edges, layers and order, with each bus together at one pitch and
# every pin on its tracks. The damaged abstracts of the cases must fail.
ABSTRACT_RELEASE = 3.0
ABSTRACT_COMMIT = ee6c979be8ca265537e38fe063e9be044cd81f9c
ABSTRACT_REFERENCE = $(RELEASE)/handoff/base/release_3_0.lef
ABSTRACT_ORDER = python3 scripts/check_abstract_pins.py --reference $(ABSTRACT_REFERENCE) \
	--reference-name "release $(ABSTRACT_RELEASE)" --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl
ORDER_CASES = $(RELEASE)/handoff/order_cases
ORDER_CASE_INPUT ?= $(RELEASE_ABSTRACT)
PIN_TABLE ?= doc/pin_table.rst
.PHONY: abstract-reference check-abstract-order check-abstract-order-case check-abstract-order-case-reference pin-table

abstract-reference:
	mkdir -p $(dir $(ABSTRACT_REFERENCE))
	git show $(ABSTRACT_COMMIT):views/dmu.lef > $(ABSTRACT_REFERENCE)

check-abstract-order: abstract-reference
	$(ABSTRACT_ORDER) $(RELEASE_ABSTRACT)

check-abstract-order-case: abstract-reference
	mkdir -p $(ORDER_CASES)
	$(ABSTRACT_ORDER) $(ORDER_CASE_INPUT) > $(ORDER_CASES)/intact.log || { tail -5 $(ORDER_CASES)/intact.log; exit 1; }
	for case in swap edge split reverse offtrack truncated; do \
		python3 tests/cases/handoff/disorder_lef.py $$case $(ORDER_CASE_INPUT) $(ORDER_CASES)/$$case.lef || exit 1; \
		! $(ABSTRACT_ORDER) $(ORDER_CASES)/$$case.lef > $(ORDER_CASES)/$$case.log || exit 1; done
	grep -q "north edge order differs from release $(ABSTRACT_RELEASE) at pin 1: lp_req_ready" $(ORDER_CASES)/swap.log
	grep -q "ring_in_valid is on the east edge, release $(ABSTRACT_RELEASE) has it on the west edge" $(ORDER_CASES)/edge.log
	grep -q "bus lp_rsp_data is split by lp_adv_valid" $(ORDER_CASES)/split.log
	grep -q "bus lp_adv_cycle runs ascending, release $(ABSTRACT_RELEASE) has it descending" $(ORDER_CASES)/reverse.log
	grep -q "lp_rsp_valid at .* is off the M5 track grid" $(ORDER_CASES)/offtrack.log
	grep -q "lp_rsp_valid and lp_rsp_ready are .* apart, closer than" $(ORDER_CASES)/offtrack.log
	grep -q "truncated.lef: the file ends inside a statement" $(ORDER_CASES)/truncated.log

# In CI, with no layout, the cases damage release 3.0's own abstract.
check-abstract-order-case-reference:
	$(MAKE) --no-print-directory check-abstract-order-case ORDER_CASE_INPUT=$(ABSTRACT_REFERENCE)

pin-table: abstract-reference
	python3 scripts/pin_table.py views/dmu.lef --reference $(ABSTRACT_REFERENCE) \
		--reference-name "release $(ABSTRACT_RELEASE)" > $(PIN_TABLE)

# FIXTURES
# The proofs compare the RTL with earlier releases' units, whose copies are
# kept under tests/fixtures. This writes them again from their commits.
.PHONY: fixtures
fixtures:
	rm -rf tests/fixtures/release_1_1
	mkdir -p tests/fixtures/release_1_1/rtl tests/fixtures/release_2_0/rtl
	for file in $$(git ls-tree --name-only 385b4ef7b10d2b81bee9c4775c0ab8aa101c4db1 rtl/); do \
		git show 385b4ef7b10d2b81bee9c4775c0ab8aa101c4db1:$$file > tests/fixtures/release_1_1/$$file; done
	git show e5b078da8229efb3da6981a8766f1055899eb449:rtl/dmu_route.sv > tests/fixtures/release_2_0/rtl/dmu_route.sv

# SIGN-OFF
# From a clean checkout this builds the layout from the RTL, rebuilds release
# 4.0's layout from its commit for the frozen outline and pins, builds the
# hand-off views and runs every check of the configuration. The project's own
# checks run on the final database with the sign-off's extracted parasitics,
# also when the command itself fails, and the hand-off timing models are held
# to the layout at each corner.
RELEASE = $(BUILD)
RELEASE_DB = $(RELEASE)/6_eco.odb
RELEASE_ABSTRACT ?= $(RELEASE)/handoff/dmu.lef
RELEASE_HANDOFF = HANDOFF=$(RELEASE)/handoff HANDOFF_DB=$(RELEASE_DB) HANDOFF_GDS=$(RELEASE)/final.gds

signoff: gds base40
	$(MAKE) --no-print-directory handoff $(RELEASE_HANDOFF)
	status=0; \
	$(MAKE) --no-print-directory check-abstract-order || status=1; \
	$(MAKE) --no-print-directory check-bank-load || status=1; \
	$(MAKE) --no-print-directory check-chain-rate check-chain-rate-case check-successor-slot-cases || status=1; \
	$(MAKE) --no-print-directory check-ring-reset-write check-ring-reset-write-case check-ring-replay-read-case || status=1; \
	$(MAKE) --no-print-directory check-scan-shift check-scan-shift-case || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(RELEASE) -D base=$(BASE40) -D synth=$(SYNTH_DIR)/dmu.v \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks STAGE_DB=$(RELEASE_DB) SPEF_DIR=build/signoff/dmu/parasitics \
		SIGNOFF_TIMING=build/signoff/dmu/timing/shift/FF/sta.tsv || status=1; \
	$(MAKE) --no-print-directory check-correlation SIGNOFF_DIR=build/signoff/dmu \
		ECO_LOGS="$(RELEASE)/6_eco_extract_func.log $(RELEASE)/6_eco_extract_shift.log" || status=1; \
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
# whose request pin stands on the PHY edge, and on an OST pair over an
# elastic-buffer pair.
check-floorplan-case:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan tests/cases/floorplan/macro_faces_edge.def --scan 0 > $(BUILD)/floorplan_case.log
	grep -q "u_ost_bank0 faces the core edge" $(BUILD)/floorplan_case.log
	grep -q "lp_req_valid is on the south edge" $(BUILD)/floorplan_case.log
	! python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan tests/cases/floorplan/ost_over_buffers.def --scan 0 > $(BUILD)/floorplan_columns_case.log
	grep "FAIL columns: u_core.u_ost.g_bank\[0\].u_word_b.u_macro shares x .* with g_link\[0\].u_rx_link.u_buffer.u_word1.u_macro" \
		$(BUILD)/floorplan_columns_case.log

# Bad inputs made from the placed design. One scan stitch is lengthened by
# 20 buffers: the trace must follow it whole, must fail where its last buffer
# drives nothing, and must fail on 30 buffers, deeper than it follows. The
# intact stitch is judged by the scan lines alone, so that a miss of another
# rule on the layout does not hide the case. Then tx0_data's registers are
# moved 40 um north, out of the rows over their pins.
DEEP_STITCH = python3 tests/cases/floorplan/deep_stitch.py $(BUILD)/3_3_place.def
PLACED_CASE_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan $(BUILD)/2_floorplan.def --scan 1

check-floorplan-placed-case: $(BUILD)/3_3_place.odb
	$(DEEP_STITCH) $(BUILD)/deep_stitch_intact.def intact
	$(PLACED_CASE_CHECK) --placed $(BUILD)/deep_stitch_intact.def > $(BUILD)/floorplan_scan_intact.log || true
	grep -q "^CHECK_FLOORPLAN" $(BUILD)/floorplan_scan_intact.log
	grep "^scan: " $(BUILD)/floorplan_scan_intact.log
	! grep "FAIL scan" $(BUILD)/floorplan_scan_intact.log
	$(DEEP_STITCH) $(BUILD)/deep_stitch_cut.def cut
	! $(PLACED_CASE_CHECK) --placed $(BUILD)/deep_stitch_cut.def > $(BUILD)/floorplan_scan_cut.log
	grep "FAIL scan: chain [0-9]* is cut after [0-9]* flops" $(BUILD)/floorplan_scan_cut.log
	$(DEEP_STITCH) $(BUILD)/deep_stitch_deep.def intact --buffers 30
	! $(PLACED_CASE_CHECK) --placed $(BUILD)/deep_stitch_deep.def > $(BUILD)/floorplan_scan_deep.log
	grep "FAIL scan: chain [0-9]* is cut after [0-9]* flops" $(BUILD)/floorplan_scan_deep.log
	python3 tests/cases/floorplan/lift_pin_registers.py $(BUILD)/3_3_place.def $(BUILD)/pin_registers_lifted.def
	! $(PLACED_CASE_CHECK) --placed $(BUILD)/pin_registers_lifted.def > $(BUILD)/floorplan_pin_registers.log
	grep "FAIL pin registers: tx0_data registers stand a median [0-9.]* um from their pins" $(BUILD)/floorplan_pin_registers.log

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
ci: bench place check-sdc check-macros-case check-floorplan-case check-floorplan check-floorplan-placed-case equiv early check-four-state check-four-state-case check-scan check-scan-case check-correlation-case \
	check-random-start-case check-latency-kinds-case check-replay-case check-replay-slot-case check-memory-gate-case check-fifo-gate-case \
	check-successor-gate-case power-table-case check-route-compare check-route-compare-case formal formal-cases \
	check-abstract-order-case-reference spares-placed check-revision-case formal-revision formal-revision-case formal-ost-readback formal-ost-readback-case \
	check-grade-runs check-grade-runs-case check-bank-load check-bank-load-case check-ost-mutants revision-ties-placed \
	check-bank-rate-case check-chain-rate check-chain-rate-case check-successor-slot-cases check-drain check-drain-case check-ring-reset-write check-ring-reset-write-case \
	check-ring-replay-read-case check-scan-shift check-scan-shift-case

# The spare inventory and its bad cases on the placed layout.
spares-placed: $(BUILD)/3_3_place.odb
	$(MAKE) --no-print-directory spares STAGE_DB=$(BUILD)/3_3_place.odb
	$(MAKE) --no-print-directory spares-case STAGE_DB=$(BUILD)/3_3_place.odb

# The REVISION tie cells and their bad case on the placed layout.
revision-ties-placed: $(BUILD)/3_3_place.odb
	$(MAKE) --no-print-directory check-revision-ties check-revision-ties-case REVISION_DEF=$(BUILD)/placed.def

clean-flow:
	rm -rf $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/placed.def $(BUILD)/equiv
