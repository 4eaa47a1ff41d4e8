# HAND-OFF VIEWS
# Built from the routed layout in $(BUILD). The layout is only read, never a
# prerequisite, so that make rebuilds no stage of the flow from here.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_STAMPS = $(HANDOFF)/stamps
HANDOFF_CASES = $(HANDOFF)/cases
HANDOFF_THREADS ?= 4
# The last routed database, the ECO's where there is one.
HANDOFF_DB ?= $(firstword $(wildcard $(BUILD)/6_eco.odb) $(BUILD)/5_route.odb)
HANDOFF_GDS ?= $(BUILD)/final.gds
HANDOFF_RUN = HANDOFF=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) THREADS=$(HANDOFF_THREADS) $(LAYOUT)
HANDOFF_CORNERS = SS TT FF
HANDOFF_SPEF = $(patsubst %,$(HANDOFF)/dmu_%.spef,$(HANDOFF_CORNERS))
HANDOFF_LIBERTY = $(patsubst %,$(HANDOFF)/dmu_%.lib,$(HANDOFF_CORNERS))
HANDOFF_SDC = $(HANDOFF)/dmu_func.sdc $(HANDOFF)/dmu_shift.sdc
HANDOFF_TEXT = $(HANDOFF)/dmu.lef $(HANDOFF_LIBERTY) $(HANDOFF_SDC)
HANDOFF_FILES = $(HANDOFF)/dmu.gds $(HANDOFF)/dmu.v $(HANDOFF)/dmu_lvs.v $(HANDOFF_SPEF) $(HANDOFF_TEXT)

# A sign-off folder of parasitics (SS.spef, TT.spef, FF.spef) extracted from
# this same layout. Its files then stand in for a fresh extraction.
SIGNOFF_PARASITICS ?=

# A port slack that the Liberty model gives may differ from the layout's by
# this much, half the hold uncertainty, so that the chip's hold margin at the
# block's pins still holds when the model is off by it.
LIBERTY_TOLERANCE_PS ?= 5
LIBERTY_CHECK = $(HANDOFF)/check
LIBERTY_CHECK_RUN = HANDOFF=$(HANDOFF) HANDOFF_DB=$(HANDOFF_DB) CHECK_DIR=$(LIBERTY_CHECK) \
	TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) $(LAYOUT) scripts/check_liberty.tcl

.PHONY: handoff views check-liberty check-liberty-case check-abstract-case check-spef-case handoff-cases HANDOFF_FORCE

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# Each stamp holds a checksum and is rewritten only when that changes.
$(HANDOFF_STAMPS)/%.sha: % HANDOFF_FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_STAMPS)/layout.sha: HANDOFF_FORCE
	@test -f $(HANDOFF_DB) -a -f $(HANDOFF_GDS) || { echo "handoff: no routed layout ($(HANDOFF_DB), $(HANDOFF_GDS))"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_DB) $(HANDOFF_GDS) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_STAMPS)/parasitics.txt: HANDOFF_FORCE
	@mkdir -p $(@D)
	@echo "$(SIGNOFF_PARASITICS)" > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

HANDOFF_FORCE:
.PRECIOUS: $(HANDOFF_STAMPS)/%.sha

handoff_stamped = $(HANDOFF_STAMPS)/layout.sha $(patsubst %,$(HANDOFF_STAMPS)/%.sha,flow/handoff_open.tcl $(1))

# GDS
# The filled and merged layout that sign-off reads.
$(HANDOFF)/dmu.gds: $(HANDOFF_STAMPS)/layout.sha
	cp $(HANDOFF_GDS) $@

# ABSTRACT AND NETLISTS
$(HANDOFF)/dmu.lef $(HANDOFF)/dmu.v $(HANDOFF)/dmu_lvs.v &: $(call handoff_stamped,flow/handoff_layout.tcl flow/handoff_check_lef.tcl)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_RUN) flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	HANDOFF_DB=$(HANDOFF_DB) ABSTRACT=$(HANDOFF)/dmu.lef $(LAYOUT) flow/handoff_check_lef.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
		|| { grep abstract: $(HANDOFF_WORK)/abstract.log; rm -f $(HANDOFF)/dmu.lef; exit 1; }
	grep "ABSTRACT PASS" $(HANDOFF_WORK)/abstract.log

# PARASITICS
# Every SPEF is held to the nets of the timing netlist.
$(HANDOFF_SPEF) &: $(HANDOFF)/dmu.v $(HANDOFF_STAMPS)/parasitics.txt $(call handoff_stamped,flow/handoff_extract.tcl flow/handoff_check_spef.tcl) \
		$(if $(SIGNOFF_PARASITICS),$(patsubst %,$(SIGNOFF_PARASITICS)/%.spef,$(HANDOFF_CORNERS)))
	mkdir -p $(HANDOFF_WORK)
ifeq ($(SIGNOFF_PARASITICS),)
	$(HANDOFF_RUN) flow/handoff_extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
else
	for corner in $(HANDOFF_CORNERS); do cp $(SIGNOFF_PARASITICS)/$$corner.spef $(HANDOFF)/dmu_$$corner.spef || exit 1; done
endif
	HANDOFF=$(HANDOFF) NETLIST=$(HANDOFF)/dmu.v $(LAYOUT) flow/handoff_check_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
		|| { grep spef $(HANDOFF_WORK)/spef.log; rm -f $(HANDOFF_SPEF); exit 1; }
	grep "SPEF PASS" $(HANDOFF_WORK)/spef.log

# CONSTRAINTS
# Each mode as read on the routed layout, written out whole.
$(HANDOFF)/dmu_%.sdc: $(HANDOFF_SPEF) $(call handoff_stamped,flow/handoff_sdc.tcl constraints/dmu_%.sdc constraints/dmu_common.sdc)
	MODE=$* $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }

# TIMING MODELS
# The functional mode at each corner, one session a corner. The layout
# tool's hooks say how it times a gate's inputs apart.
$(HANDOFF)/dmu_%.lib: $(HANDOFF)/dmu_func.sdc $(HANDOFF)/dmu_%.spef $(call handoff_stamped,flow/handoff_liberty.tcl $(LAYOUT_TOOL_FILES))
	CORNER=$* $(HANDOFF_RUN) flow/handoff_liberty.tcl > $(HANDOFF_WORK)/liberty_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/liberty_$*.log; exit 1; }

# COMMITTED VIEWS
views: $(HANDOFF_TEXT)
	mkdir -p views
	cp $(HANDOFF_TEXT) views/

# LIBERTY AGAINST THE LAYOUT
# One instance of the block timed from its model, against the flat layout
# with its parasitics, at each corner.
$(LIBERTY_CHECK)/layout_%.txt: $(HANDOFF)/dmu_func.sdc $(HANDOFF)/dmu_%.spef $(call handoff_stamped,scripts/check_liberty.tcl)
	mkdir -p $(LIBERTY_CHECK)
	SIDE=layout CORNER=$* $(LIBERTY_CHECK_RUN) > $(LIBERTY_CHECK)/layout_$*.log 2>&1 || { tail -20 $(LIBERTY_CHECK)/layout_$*.log; exit 1; }

check-liberty: $(patsubst %,$(LIBERTY_CHECK)/layout_%.txt,$(HANDOFF_CORNERS)) $(HANDOFF_LIBERTY)
	@failed=""; \
	for corner in $(HANDOFF_CORNERS); do \
		SIDE=model CORNER=$$corner LIBERTY=$(HANDOFF)/dmu_$$corner.lib $(LIBERTY_CHECK_RUN) > $(LIBERTY_CHECK)/model_$$corner.log 2>&1 \
			|| failed="$$failed $$corner"; \
		sed -n '/^liberty /,$$p' $(LIBERTY_CHECK)/model_$$corner.log; \
		grep -q "LIBERTY PASS" $(LIBERTY_CHECK)/model_$$corner.log || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || { echo "LIBERTY FAIL at$$failed"; exit 1; }

# BAD INPUTS
# Each check must fail on a view damaged by its case.
check-liberty-case: $(patsubst %,$(LIBERTY_CHECK)/layout_%.txt,$(HANDOFF_CORNERS)) $(HANDOFF_LIBERTY)
	mkdir -p $(HANDOFF_CASES)
	for corner in $(HANDOFF_CORNERS); do \
		tclsh tests/cases/handoff/shift_liberty_arc.tcl $(HANDOFF)/dmu_$$corner.lib $(HANDOFF_CASES)/dmu_$$corner.lib || exit 1; \
		! SIDE=model CORNER=$$corner LIBERTY=$(HANDOFF_CASES)/dmu_$$corner.lib $(LIBERTY_CHECK_RUN) \
			> $(HANDOFF_CASES)/liberty_$$corner.log 2>&1 || exit 1; \
		grep "LIBERTY FAIL\|liberty $$corner: tx0" $(HANDOFF_CASES)/liberty_$$corner.log; \
		grep -q "liberty $$corner: tx0_valid hold slack" $(HANDOFF_CASES)/liberty_$$corner.log || exit 1; \
	done

check-abstract-case: $(HANDOFF)/dmu.lef
	mkdir -p $(HANDOFF_CASES)
	tclsh tests/cases/handoff/damage_lef.tcl $(HANDOFF)/dmu.lef $(HANDOFF_CASES)/dmu.lef
	! HANDOFF_DB=$(HANDOFF_DB) ABSTRACT=$(HANDOFF_CASES)/dmu.lef $(LAYOUT) flow/handoff_check_lef.tcl > $(HANDOFF_CASES)/abstract.log 2>&1
	grep "abstract:\|ABSTRACT" $(HANDOFF_CASES)/abstract.log
	grep -q "abstract: port lp_req_valid has no PIN" $(HANDOFF_CASES)/abstract.log
	grep -q "abstract: SIZE .* differs from the die" $(HANDOFF_CASES)/abstract.log

check-spef-case: $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_CASES)/spef
	tclsh tests/cases/handoff/rename_spef_net.tcl $(HANDOFF)/dmu_SS.spef $(HANDOFF_CASES)/spef/dmu_SS.spef
	ln -f $(HANDOFF)/dmu_TT.spef $(HANDOFF_CASES)/spef/dmu_TT.spef
	ln -f $(HANDOFF)/dmu_FF.spef $(HANDOFF_CASES)/spef/dmu_FF.spef
	! HANDOFF=$(HANDOFF_CASES)/spef NETLIST=$(HANDOFF)/dmu.v $(LAYOUT) flow/handoff_check_spef.tcl > $(HANDOFF_CASES)/spef.log 2>&1
	grep "spef\|SPEF" $(HANDOFF_CASES)/spef.log
	grep -q "SPEF FAIL: 1 of 3" $(HANDOFF_CASES)/spef.log

handoff-cases: check-abstract-case check-spef-case check-liberty-case
	@echo "HANDOFF CASES: every check failed on its damaged view"
