# SPARE CELLS
# The spares are placed after global placement, which is redone when their
# script changes, and make gds also draws the clusters.
$(BUILD)/3_1_gplace.odb: $(call stamped,flow/spares.tcl)

gds: $(BUILD)/spares.png
$(BUILD)/spares.png: $(BUILD)/6_eco.odb $(call stamped,flow/picture.tcl $(LAYOUT_TOOL_FILES))
	DEF=$(BUILD)/final.def IMAGE=$@ VIEW=spares RESOLUTION=0.25 $(DRAW) flow/picture.tcl > $(BUILD)/spares_picture.log 2>&1 \
		|| { tail -5 $(BUILD)/spares_picture.log; exit 1; }

.PHONY: spares spares-case spares-stages

# INVENTORY
# The final layout unless a stage's database is named. Before the tree, whose
# builder must be free to rebuild the flops' connections, the spare flops are
# left unprotected, and before detailed placement some cells stand off the
# rows, where the reach means nothing.
SPARE_DB = $(if $(filter command line,$(origin STAGE_DB)),$(STAGE_DB),$(BUILD)/6_eco.odb)
SPARE_STAGES_GLOBAL = 3_1_gplace 3_2_resize
SPARE_STAGES_FREE = $(SPARE_STAGES_GLOBAL) 3_3_place 4_1_tree 4_2_shift
SPARE_STAGES = $(SPARE_STAGES_FREE) 4_cts 5_1_grt 5_route 6_1_eco_shift 6_eco
spare_stage = $(filter $(addprefix %/,$(addsuffix .odb,$(1))),$(SPARE_DB))
SPARE_OPTIONS = $(if $(call spare_stage,$(SPARE_STAGES_FREE)),--free-flops) \
	$(if $(call spare_stage,$(SPARE_STAGES_GLOBAL)),--global-placement)

# Dumps a database, with a case script where given, and checks the dump.
spare_dump = STAGE_DB=$(1) DUMP=$(2).txt CASE_TCL=$(3) $(CHECK_LAYOUT) scripts/spare_dump.tcl > $(2).log 2>&1 \
		|| { tail -20 $(2).log; exit 1; }
spare_check = test -f $(1) || { echo "no layout database $(1)"; exit 1; }; \
	mkdir -p $(dir $(2)); \
	$(call spare_dump,$(1),$(2),$(3)); \
	python3 scripts/check_spares.py --settings flow/settings.tcl --dump $(2).txt --used-table $(2)_used.rst $(4)

# A metal-only change names the layout whose base layers it keeps, and every
# spare must then keep its cell and place.
SPARE_BASE_DB ?=
SPARE_REPORT = $(CHECKS)/spares/$(basename $(notdir $(SPARE_DB)))
spares:
	$(if $(SPARE_BASE_DB),test -f $(SPARE_BASE_DB) || { echo "no base layout database $(SPARE_BASE_DB)"; exit 1; })
	$(if $(SPARE_BASE_DB),mkdir -p $(CHECKS)/spares; $(call spare_dump,$(SPARE_BASE_DB),$(SPARE_REPORT)_base,))
	$(call spare_check,$(SPARE_DB),$(SPARE_REPORT),,$(SPARE_OPTIONS) $(if $(SPARE_BASE_DB),--base $(SPARE_REPORT)_base.txt))

# Every stage's database from global placement on.
spares-stages:
	@mkdir -p $(CHECKS)/spares; \
	failed=""; \
	for stage in $(SPARE_STAGES); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spares STAGE_DB=$(BUILD)/$$stage.odb \
			> $(CHECKS)/spares/$$stage.check 2>&1 || failed="$$failed $$stage"; \
		echo "$$stage: $$(tail -1 $(CHECKS)/spares/$$stage.check)"; \
	done; \
	if [ -n "$$failed" ]; then echo "SPARES FAIL at$$failed"; exit 1; fi

# A cluster taken out, a spare sized up and an input left floating must each
# fail the inventory, and so must a used spare with an open input or moved by
# a site. The same spare used correctly must pass. A functional register
# without a clock must still fail the constraint check, which lets the spare
# flops' tied clocks through.
SPARE_CASE_BASE = $(CHECKS)/spares_case/base
spares-case:
	test -f $(SPARE_DB) || { echo "no layout database $(SPARE_DB)"; exit 1; }
	mkdir -p $(CHECKS)/spares_case
	$(call spare_dump,$(SPARE_DB),$(SPARE_CASE_BASE),)
	$(call spare_check,$(SPARE_DB),$(CHECKS)/spares_case/used_spare,tests/cases/spares/used_spare.tcl,\
		$(SPARE_OPTIONS) --base $(SPARE_CASE_BASE).txt) > $(CHECKS)/spares_case/used_spare.check 2>&1 \
		|| { tail -5 $(CHECKS)/spares_case/used_spare.check; exit 1; }
	grep "SPARES PASS: .* 1 used and 815 free" $(CHECKS)/spares_case/used_spare.check
	grep -q "^spare_c02_mux2_0 *Y *eco_case_mux_out" $(CHECKS)/spares_case/used_spare.check
	! ($(call spare_check,$(SPARE_DB),$(CHECKS)/spares_case/used_floating,tests/cases/spares/used_floating.tcl,\
		$(SPARE_OPTIONS) --base $(SPARE_CASE_BASE).txt)) > $(CHECKS)/spares_case/used_floating.check 2>&1
	grep -q "spare_c02_mux2_0/B2 is left floating on a used spare" $(CHECKS)/spares_case/used_floating.check
	! ($(call spare_check,$(SPARE_DB),$(CHECKS)/spares_case/used_moved,tests/cases/spares/used_moved.tcl,\
		$(SPARE_OPTIONS) --base $(SPARE_CASE_BASE).txt)) > $(CHECKS)/spares_case/used_moved.check 2>&1
	grep -q "spare_c02_mux2_0 moved from" $(CHECKS)/spares_case/used_moved.check
	! ($(call spare_check,$(SPARE_DB),$(CHECKS)/spares_case/cluster_removed,tests/cases/spares/cluster_removed.tcl)) \
		> $(CHECKS)/spares_case/cluster_removed.check 2>&1
	grep -q "cluster 21: 0 flop, planned 1" $(CHECKS)/spares_case/cluster_removed.check
	! ($(call spare_check,$(SPARE_DB),$(CHECKS)/spares_case/spare_resized,tests/cases/spares/spare_resized.tcl)) \
		> $(CHECKS)/spares_case/spare_resized.check 2>&1
	grep -q "spare_c37_nand2_1 is NAND2x2_ASAP7_75t_L, planned NAND2x1_ASAP7_75t_L" $(CHECKS)/spares_case/spare_resized.check
	! ($(call spare_check,$(SPARE_DB),$(CHECKS)/spares_case/input_floating,tests/cases/spares/input_floating.tcl)) \
		> $(CHECKS)/spares_case/input_floating.check 2>&1
	grep -q "spare_c50_aoi22_0/B2 is left floating" $(CHECKS)/spares_case/input_floating.check
	grep -h "SPARES FAIL" $(CHECKS)/spares_case/*.check
	! STAGE_DB=$(SPARE_DB) $(CHECK_LAYOUT) tests/cases/spares/unclocked_register.tcl \
		> $(CHECKS)/spares_case/unclocked_register.log 2>&1
	grep -A1 "unclocked register/latch pins" $(CHECKS)/spares_case/unclocked_register.log
	grep -q "^  u_ring.addr_q\[6\]\$$_DFFE_PP_/CLK" $(CHECKS)/spares_case/unclocked_register.log
	grep -q "check_constraints: the timing setup is not clean" $(CHECKS)/spares_case/unclocked_register.log
