FORMAL = build/formal
FORMAL_JOBS ?= 4
FORMAL_ENV = TMPDIR=/tmp

.PHONY: formal formal-cases formal-proofs formal-bad-inputs formal-revision formal-revision-case formal-ost-full

# GATE EQUIVALENCE AGAINST RELEASE 1.1
# Each unit of release 2.0 is compared with its release 1.1 unit from one
# state, with every gate turned into an enable of the registers behind it.
# Settings per proof: top, files after dmu_pkg, clocks, blocks cut out and
# proved on their own, outputs compared only while their valid bit is set,
# and registers seen only while their valid bit is set.
eq_fifo_top = dmu_fifo
eq_fifo_files = dmu_fifo

eq_sb_bank_top = dmu_sb_bank
eq_sb_bank_files = dmu_sb_bank

eq_scoreboard_top = dmu_scoreboard
eq_scoreboard_files = dmu_scoreboard dmu_sb_bank
eq_scoreboard_qualify = link_pred:link_valid link_tag:link_valid release_tag:release_valid release_freed:release_valid

# The successor's send path changed in release 5.2, so the unit is compared
# with a copy written with plain register enables in place of its gates.
eq_successor_top = dmu_successor
eq_successor_files = dmu_successor
eq_successor_gold = reference
eq_successor_reference = formal/dmu_successor_reference.sv
eq_successor_qualify = slot_desc:slot_valid slot_link:slot_valid

eq_tx_link_top = dmu_tx_link
eq_tx_link_files = dmu_tx_link dmu_crc32

eq_link_out_top = dmu_link_out
eq_link_out_files = dmu_link_out dmu_fifo

eq_issue_top = dmu_issue
eq_issue_files = dmu_issue dmu_fifo

eq_req_port_top = dmu_req_port
eq_req_port_files = dmu_req_port
eq_req_port_clocks = on

eq_rx_link_top = dmu_rx_link
eq_rx_link_files = dmu_rx_link dmu_crc32 dmu_elastic_buffer dmu_sram_2p_64x64 dmu_sync fakeregfile_64x64
eq_rx_link_clocks = on
eq_rx_link_cut = dmu_sram_2p_64x64

# The answer stage and the checked payload change in more cycles in release
# 2.0, so both releases see them through their valid bits. Two more proofs
# show that masking them changes neither release.
ROB_MEMORY_PORTS = $(foreach macro,0 1 2 3,g_macro[$(macro)].u_data.waddr:g_macro[$(macro)].u_data.we g_macro[$(macro)].u_data.wdata:g_macro[$(macro)].u_data.we)
ROB_MASK = answer_tag:answer_valid answer_status:answer_valid answer_data:answer_valid check_payload:check_valid

eq_rob_top = dmu_rob
eq_rob_files = dmu_rob dmu_fifo dmu_sram_2p_128x64 fakeregfile_128x64
eq_rob_cut = dmu_sram_2p_128x64
eq_rob_qualify = answer_tag:answer_valid $(ROB_MEMORY_PORTS)
eq_rob_gold_mask = $(ROB_MASK)
eq_rob_gate_mask = $(ROB_MASK)

eq_rob_mask_1_1_top = dmu_rob
eq_rob_mask_1_1_files = $(eq_rob_files)
eq_rob_mask_1_1_cut = $(eq_rob_cut)
eq_rob_mask_1_1_qualify = $(eq_rob_qualify)
eq_rob_mask_1_1_gate = release
eq_rob_mask_1_1_gate_mask = $(ROB_MASK)

eq_rob_mask_2_0_top = dmu_rob
eq_rob_mask_2_0_files = $(eq_rob_files)
eq_rob_mask_2_0_cut = $(eq_rob_cut)
eq_rob_mask_2_0_qualify = $(eq_rob_qualify)
eq_rob_mask_2_0_gold = current
eq_rob_mask_2_0_gate_mask = $(ROB_MASK)

# The OST and its memory wrapper have no release 1.1 form, so each is
# compared with its own committed RTL with every gate held open. The OST
# keeps its four wrappers and their gates. With eight full memories its
# proof takes about 15 minutes, so CI runs it on a four-row memory model
# and make formal-ost-full runs it at full depth.
eq_sram_sp_256x64_top = dmu_sram_sp_256x64
eq_sram_sp_256x64_files = dmu_sram_sp_256x64 fakeram_256x64
eq_sram_sp_256x64_gold = open

eq_ost_top = dmu_ost
eq_ost_files = dmu_ost dmu_sram_sp_256x64 formal/fakeram_256x64_small
eq_ost_gold = open

eq_ost_full_top = dmu_ost
eq_ost_full_files = dmu_ost dmu_sram_sp_256x64 fakeram_256x64
eq_ost_full_gold = open

eq_sram_2p_128x64_top = dmu_sram_2p_128x64
eq_sram_2p_128x64_files = dmu_sram_2p_128x64 fakeregfile_128x64
eq_sram_2p_128x64_clocks = on

eq_sram_2p_64x64_top = dmu_sram_2p_64x64
eq_sram_2p_64x64_files = dmu_sram_2p_64x64 fakeregfile_64x64
eq_sram_2p_64x64_clocks = on

EQUIVALENCE_PROOFS = eq_sram_2p_128x64 eq_rob eq_rob_mask_2_0 eq_rob_mask_1_1 eq_successor \
	eq_sram_sp_256x64 eq_ost eq_sram_2p_64x64 eq_scoreboard eq_link_out eq_rx_link eq_tx_link eq_issue \
	eq_sb_bank eq_fifo eq_req_port

# BAD INPUTS
# Each case edits one file of release 2.0 and must make its proof fail.
case_fifo_slot_behind_next_gate = eq_fifo dmu_fifo
case_sb_bank_tail_behind_waddr_gate = eq_sb_bank dmu_sb_bank
case_scoreboard_release_behind_link_gate = eq_scoreboard dmu_scoreboard
case_successor_slot_behind_read_gate = eq_successor dmu_successor
case_tx_link_entry_behind_next_gate = eq_tx_link dmu_tx_link
case_link_out_payload_behind_data_gate = eq_link_out dmu_link_out
case_issue_enable_late = eq_issue dmu_issue
case_req_port_access_behind_stage_gate = eq_req_port dmu_req_port
case_rx_link_capture_behind_rx_gate = eq_rx_link dmu_rx_link
case_rob_answer_behind_check_gate = eq_rob dmu_rob
case_rob_mask_answer_read_unqualified = eq_rob_mask_2_0 dmu_rob
case_sram_sp_gate_on_write = eq_sram_sp_256x64 dmu_sram_sp_256x64
case_ost_word_b_on_allocate = eq_ost dmu_ost
case_ost_gate_on_read = eq_ost dmu_sram_sp_256x64
case_sram_2p_128_read_gate_on_write = eq_sram_2p_128x64 dmu_sram_2p_128x64
case_sram_2p_64_read_clock_from_write_gate = eq_sram_2p_64x64 dmu_sram_2p_64x64

EQUIVALENCE_CASES = $(patsubst case_%,%,$(filter case_%,$(.VARIABLES)))

# RELEASE 1.1 SOURCES
# Copies of commit 385b4ef's RTL, kept with the tests so that the proofs need
# no history (make fixtures writes them again from it).
$(FORMAL)/release_1_1/rtl/%.sv: tests/fixtures/release_1_1/rtl/%.sv
	@mkdir -p $(@D)
	head -1 $< | grep -q '^// ' || { echo "$<: no release 1.1 source"; exit 1; }
	cp $< $@

# Files of one side of proof $(1) in mode $(2), with the RTL of folder $(3)
# for the current mode: release 1.1 as it was, a reference copy without
# gates, the current RTL or a case with its gates as enables, or the
# committed RTL with every gate held open.
# An open side never takes a case, so that a case changes the gated side alone.
# A file named under formal/ is a model that both sides take as it is.
formal_release = $(FORMAL)/release_1_1/rtl
formal_files = $(foreach file,dmu_pkg $($(1)_files),$(if $(filter formal/%,$(file)),$(file).sv,$(if $(filter fake%,$(file)),tb/macros/$(file).sv,$(2)/$(file).sv)))
formal_side = $(if $(filter release,$(2)),$(call formal_files,$(1),$(formal_release)), \
	$(if $(filter reference,$(2)),rtl/dmu_pkg.sv $($(1)_reference), \
	$(if $(filter open,$(2)),$(call formal_files,$(1),rtl) formal/dmu_clock_gate_open.sv, \
	$(call formal_files,$(1),$(3)) formal/dmu_clock_gate.sv)))

# Builds the miter of proof $(1) in folder $(2), with the gate side from $(3),
# and runs it in mode $(4) with engine $(5).
define formal_run
	@rm -rf $(2)
	@mkdir -p $(2)
	FORMAL_TOP=$($(1)_top) FORMAL_OUT=$(2) FORMAL_CUT="$($(1)_cut)" FORMAL_QUALIFY="$($(1)_qualify)" \
	GOLD_FILES="$(strip $(call formal_side,$(1),$(or $($(1)_gold),release),$(3)))" \
	GATE_FILES="$(strip $(call formal_side,$(1),$(or $($(1)_gate),current),$(3)))" \
	GOLD_MASK="$($(1)_gold_mask)" GATE_MASK="$($(1)_gate_mask)" \
		yosys -q -l $(2)/miter.log -c formal/miter.tcl > /dev/null || { tail -5 $(2)/miter.log; exit 1; }
	sed -e 's/@MODE@/$(4)/' -e 's/@MULTICLOCK@/$(or $($(1)_clocks),off)/' -e 's/@ENGINE@/$(5)/' \
		formal/miter.sby > $(2)/miter.sby
	cd $(2) && $(FORMAL_ENV) sby -f miter.sby > sby.log 2>&1 || true
endef

FORMAL_RELEASE_FILES = $(addprefix $(FORMAL)/release_1_1/rtl/,dmu_pkg.sv dmu_fifo.sv dmu_sb_bank.sv dmu_scoreboard.sv \
	dmu_successor.sv dmu_tx_link.sv dmu_crc32.sv dmu_link_out.sv dmu_issue.sv dmu_req_port.sv dmu_rx_link.sv \
	dmu_elastic_buffer.sv dmu_sync.sv dmu_rob.sv dmu_sram_2p_128x64.sv dmu_sram_2p_64x64.sv)

$(FORMAL)/proofs/%.result: $(FORMAL_RELEASE_FILES) FORCE
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f formal/formal.mk formal-run-$* && \
	verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(FORMAL)/proofs/$*/sby.log | tail -1); \
	echo "$* $${verdict:-ERROR} $$(( $$(date +%s) - start ))s" > $@; cat $@

formal-run-%:
	$(call formal_run,$*,$(FORMAL)/proofs/$*,rtl,prove,abc scorr; pdr)

# A bad input runs the same proof, which must end with a counterexample.
$(FORMAL)/cases/%.result: $(FORMAL_RELEASE_FILES) FORCE
	@rm -rf $(FORMAL)/cases/$*
	@mkdir -p $(FORMAL)/cases/$*/rtl
	@cp rtl/*.sv $(FORMAL)/cases/$*/rtl/
	sed -i -f tests/cases/formal/$*.sed $(FORMAL)/cases/$*/rtl/$(word 2,$(case_$*)).sv
	@! cmp -s rtl/$(word 2,$(case_$*)).sv $(FORMAL)/cases/$*/rtl/$(word 2,$(case_$*)).sv || \
		{ echo "$* ERROR: the case changes nothing" > $@; cat $@; exit 0; }
	@$(MAKE) --no-print-directory -f formal/formal.mk formal-case-$*
	@verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(FORMAL)/cases/$*/miter/sby.log | tail -1); \
	echo "$* $${verdict:-ERROR} $$(grep -o 'failed assertion.*step [0-9]*' $(FORMAL)/cases/$*/miter/sby.log | sed 's/.* step/step/' | head -1)" > $@; cat $@

formal-case-%:
	$(call formal_run,$(word 1,$(case_$*)),$(FORMAL)/cases/$*/miter,$(FORMAL)/cases/$*/rtl,prove,abc scorr; pdr)

# GATE CHECKS OF THE RECEIVE LINK AND TURN-TAKING
# Both run on the clock gate with its latch, on the RTL of rtl/ or of a case,
# with every task of the file or those given in the fourth argument.
FORMAL_TASK_FILES = formal/rx_link_gates.sby formal/turns.sby

define formal_tasks
	@rm -rf $(2)
	@mkdir -p $(2)
	sed -e 's|^RTL/|$(CURDIR)/$(3)/|' -e 's|^tb/|$(CURDIR)/tb/|' -e 's|^formal/|$(CURDIR)/formal/|' formal/$(1).sby > $(2)/$(1).sby
	cd $(2) && $(FORMAL_ENV) sby -f $(1).sby $(4) > sby.log 2>&1 || true
	@sed -n 's/.*\[$(1)_\([a-z_]*\)\] DONE (\([A-Z]*\).*/\1 \2/p' $(2)/sby.log | sort > $(2)/tasks
endef

$(FORMAL)/proofs/rx_link_gates.result: FORCE
	$(call formal_tasks,rx_link_gates,$(FORMAL)/proofs/rx_link_gates,rtl)
	@echo "rx_link_gates $$(tr '\n' ' ' < $(FORMAL)/proofs/rx_link_gates/tasks)" > $@; cat $@

$(FORMAL)/proofs/turns.result: FORCE
	$(call formal_tasks,turns,$(FORMAL)/proofs/turns,rtl)
	@echo "turns $$(tr '\n' ' ' < $(FORMAL)/proofs/turns/tasks)" > $@; cat $@

# Mutant 9 of the test plan keeps every turn-taking property of the design.
# Mutant 92 keeps the wait bound only for links that never present flits in
# two cycles in a row.
$(FORMAL)/proofs/mutant_%.result: FORCE
	@rm -rf $(FORMAL)/proofs/mutant_$*
	@mkdir -p $(FORMAL)/proofs/mutant_$*/rtl
	@cp rtl/*.sv $(FORMAL)/proofs/mutant_$*/rtl/
	sed -i -f tests/cases/formal/mutant_$*.sed $(FORMAL)/proofs/mutant_$*/rtl/$(TASK_FILE_mutant_$*).sv
	@! cmp -s rtl/$(TASK_FILE_mutant_$*).sv $(FORMAL)/proofs/mutant_$*/rtl/$(TASK_FILE_mutant_$*).sv || \
		{ echo "mutant_$* ERROR: the mutant changes nothing" > $@; cat $@; exit 0; }
	$(call formal_tasks,turns,$(FORMAL)/proofs/mutant_$*/run,$(FORMAL)/proofs/mutant_$*/rtl)
	@echo "mutant_$* $$(tr '\n' ' ' < $(FORMAL)/proofs/mutant_$*/run/tasks)" > $@; cat $@

$(FORMAL)/cases/task_%.result: FORCE
	@rm -rf $(FORMAL)/cases/task_$*
	@mkdir -p $(FORMAL)/cases/task_$*/rtl
	@cp rtl/*.sv $(FORMAL)/cases/task_$*/rtl/
	sed -i -f tests/cases/formal/$*.sed $(FORMAL)/cases/task_$*/rtl/$(TASK_FILE_$*).sv
	@! cmp -s rtl/$(TASK_FILE_$*).sv $(FORMAL)/cases/task_$*/rtl/$(TASK_FILE_$*).sv || \
		{ echo "$* ERROR: the case changes nothing" > $@; cat $@; exit 0; }
	$(call formal_tasks,$(TASK_PROOF_$*),$(FORMAL)/cases/task_$*/run,$(FORMAL)/cases/task_$*/rtl)
	@echo "$* $$(tr '\n' ' ' < $(FORMAL)/cases/task_$*/run/tasks)" > $@; cat $@

TASK_FILE_mutant_9_turn_cleared_when_idle = dmu_link_out
TASK_FILE_mutant_92_ties_to_link_0 = dmu_rob
TASK_FILE_rx_first_word_open_flit = dmu_rx_link
TASK_FILE_rx_first_word_inverted = dmu_rx_link
TASK_FILE_rx_first_word_sof_stuck = dmu_rx_link
TASK_FILE_link_out_slot_first = dmu_link_out
TASK_PROOF_rx_first_word_open_flit = rx_link_gates
TASK_PROOF_rx_first_word_inverted = rx_link_gates
TASK_PROOF_rx_first_word_sof_stuck = rx_link_gates
TASK_PROOF_link_out_slot_first = turns

# Expected verdicts: every task that a case must fail, and the tasks of the
# mutants that must pass.
FORMAL_TASK_PROOFS = rx_link_gates turns mutant_9_turn_cleared_when_idle mutant_92_ties_to_link_0
FORMAL_EXPECTED_mutant_9_turn_cleared_when_idle = link_out PASS rob_bound PASS rob_spaced PASS
FORMAL_EXPECTED_mutant_92_ties_to_link_0 = link_out PASS rob_bound FAIL rob_spaced PASS
FORMAL_TASK_CASES = rx_first_word_open_flit rx_first_word_inverted rx_first_word_sof_stuck link_out_slot_first
FORMAL_EXPECTED_rx_first_word_open_flit = checks FAIL start_word FAIL
FORMAL_EXPECTED_rx_first_word_inverted = checks FAIL start_word FAIL
FORMAL_EXPECTED_rx_first_word_sof_stuck = checks FAIL start_word PASS
FORMAL_EXPECTED_link_out_slot_first = link_out FAIL rob_bound PASS rob_spaced PASS

# REVISION REGISTER
# The register file against release 4.1's (commit 086df26, read from the
# history), with every read of 0xFF left out by an assumption and the write
# replay after a core reset held off, and the value that a read of 0xFF
# returns through the tie cells. The bad case moves REVISION to 0xFE.
REVISION_BASE = 086df26
REVISION_VALUE = 52
REVISION_CELLS = rtl/dmu_tie.sv formal/TIEHIx1_ASAP7_75t_R.sv formal/TIELOx1_ASAP7_75t_R.sv

# Runs both checks in folder $(1) on the register file of folder $(2).
define revision_run
	@rm -rf $(1)
	@mkdir -p $(1)/gold
	for file in dmu_pkg dmu_config; do \
		git show $(REVISION_BASE):rtl/$$file.sv > $(1)/gold/$$file.sv || exit 1; \
	done
	REVISION_OUT=$(1) GOLD_FILES="$(1)/gold/dmu_pkg.sv $(1)/gold/dmu_config.sv rtl/dmu_sync.sv" \
	GATE_FILES="$(2)/dmu_pkg.sv $(2)/dmu_config.sv rtl/dmu_sync.sv $(REVISION_CELLS)" REVISION_VALUE=$(REVISION_VALUE) \
		yosys -q -l $(1)/miter.log -c formal/revision.tcl > /dev/null || { tail -5 $(1)/miter.log; exit 1; }
	@mkdir -p $(1)/run
	cp $(1)/miter.il $(1)/run/
	sed 's|^formal/|$(CURDIR)/formal/|' formal/revision.sby > $(1)/run/revision.sby
	cd $(1)/run && $(FORMAL_ENV) sby -f revision.sby > sby.log 2>&1 || true
	@echo "value $$(cat $(1)/value) equivalence $$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(1)/run/sby.log | tail -1)" > $(1)/result
	@cat $(1)/result
endef

formal-revision:
	$(call revision_run,$(FORMAL)/revision/proof,rtl)
	@grep -qx "value PASS equivalence PASS" $(FORMAL)/revision/proof/result || { echo "REVISION FAIL"; exit 1; }
	@echo "REVISION PASS: 0xFF reads 0x$(REVISION_VALUE), every other access as in release 4.1"

formal-revision-case:
	@rm -rf $(FORMAL)/revision/case_rtl
	@mkdir -p $(FORMAL)/revision/case_rtl
	cp rtl/dmu_pkg.sv rtl/dmu_config.sv $(FORMAL)/revision/case_rtl/
	sed -i -f tests/cases/formal/revision_at_fe.sed $(FORMAL)/revision/case_rtl/dmu_pkg.sv
	! cmp -s rtl/dmu_pkg.sv $(FORMAL)/revision/case_rtl/dmu_pkg.sv
	$(call revision_run,$(FORMAL)/revision/case,$(FORMAL)/revision/case_rtl)
	@grep -qx "value FAIL equivalence FAIL" $(FORMAL)/revision/case/result || { echo "REVISION CASE FAIL: the case passed a check"; exit 1; }
	@echo "REVISION CASE PASS: REVISION at 0xFE fails both checks"

# OST READ-BACK
# Words A and B of a symbolic tag read back as written under any order of
# allocates, retires and sends that keeps the port rules. The proof task is
# unbounded and needs the tag's place in the table as helper assertions.
# Each case places the tag wrongly and must fail the bounded task, which has
# no helpers, on a read-back assertion.
.PHONY: formal-ost-readback formal-ost-readback-case
OST_READBACK_CASES = ost_bank_on_tag1 ost_row_from_tag_7_0

formal-ost-readback:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f formal/formal.mk formal-ost-readback-run && \
	echo "ost_readback $$(tr '\n' ' ' < $(FORMAL)/ost_readback/proof/tasks)$$(( $$(date +%s) - start ))s"
	@test "$$(tr '\n' ' ' < $(FORMAL)/ost_readback/proof/tasks)" = "bmc PASS cover PASS prove PASS " || \
		{ echo "OST READBACK FAIL"; exit 1; }
	@echo "OST READBACK PASS: every tag reads back words A and B as written"

formal-ost-readback-run:
	$(call formal_tasks,ost_readback,$(FORMAL)/ost_readback/proof,rtl)

$(FORMAL)/ost_readback/%.result: FORCE
	@rm -rf $(FORMAL)/ost_readback/$*
	@mkdir -p $(FORMAL)/ost_readback/$*/rtl
	@cp rtl/*.sv $(FORMAL)/ost_readback/$*/rtl/
	sed -i -f tests/cases/formal/$*.sed $(FORMAL)/ost_readback/$*/rtl/dmu_ost.sv
	@! cmp -s rtl/dmu_ost.sv $(FORMAL)/ost_readback/$*/rtl/dmu_ost.sv || \
		{ echo "$* ERROR: the case changes nothing" > $@; cat $@; exit 0; }
	$(call formal_tasks,ost_readback,$(FORMAL)/ost_readback/$*/run,$(FORMAL)/ost_readback/$*/rtl,bmc prove)
	@echo "$* $$(tr '\n' ' ' < $(FORMAL)/ost_readback/$*/run/tasks)$$(grep -o 'failed assertion .* at ost_readback.sv[^ ]*' $(FORMAL)/ost_readback/$*/run/sby.log | sed 's/.* at //' | head -1)" > $@; cat $@

formal-ost-readback-case: $(patsubst %,$(FORMAL)/ost_readback/%.result,$(OST_READBACK_CASES))
	@failed=""; \
	for case in $(OST_READBACK_CASES); do \
		grep -q "^$$case bmc FAIL prove FAIL ost_readback.sv:" $(FORMAL)/ost_readback/$$case.result || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "OST READBACK CASES FAIL:$$failed"; exit 1; fi; \
	echo "OST READBACK CASES PASS: every misplaced tag fails a read-back assertion"

# OST GATES AT FULL DEPTH
formal-ost-full: $(FORMAL)/proofs/eq_ost_full.result
	@grep -q "^eq_ost_full PASS " $< || { echo "OST FULL FAIL"; exit 1; }
	@echo "OST FULL PASS: the OST's gates with 256-row memories"

# TARGETS
formal-proofs: $(patsubst %,$(FORMAL)/proofs/%.result,$(EQUIVALENCE_PROOFS) $(FORMAL_TASK_PROOFS))

formal-bad-inputs: $(patsubst %,$(FORMAL)/cases/%.result,$(EQUIVALENCE_CASES)) \
	$(patsubst %,$(FORMAL)/cases/task_%.result,$(FORMAL_TASK_CASES))

formal:
	@$(FORMAL_ENV) $(MAKE) --no-print-directory -f formal/formal.mk -k -j $(FORMAL_JOBS) formal-proofs
	@failed=""; \
	for proof in $(EQUIVALENCE_PROOFS); do \
		grep -q "^$$proof PASS " $(FORMAL)/proofs/$$proof.result || failed="$$failed $$proof"; \
	done; \
	for proof in rx_link_gates turns; do \
		! grep -qv " PASS$$" $(FORMAL)/proofs/$$proof/tasks && test -s $(FORMAL)/proofs/$$proof/tasks || failed="$$failed $$proof"; \
	done; \
	test "$$(tr '\n' ' ' < $(FORMAL)/proofs/mutant_9_turn_cleared_when_idle/run/tasks)" = "$(FORMAL_EXPECTED_mutant_9_turn_cleared_when_idle) " || failed="$$failed mutant_9"; \
	test "$$(tr '\n' ' ' < $(FORMAL)/proofs/mutant_92_ties_to_link_0/run/tasks)" = "$(FORMAL_EXPECTED_mutant_92_ties_to_link_0) " || failed="$$failed mutant_92"; \
	cat $(patsubst %,$(FORMAL)/proofs/%.result,$(EQUIVALENCE_PROOFS) $(FORMAL_TASK_PROOFS)); \
	if [ -n "$$failed" ]; then echo "FORMAL FAIL:$$failed"; exit 1; fi; \
	echo "FORMAL PASS"

formal-cases:
	@$(FORMAL_ENV) $(MAKE) --no-print-directory -f formal/formal.mk -k -j $(FORMAL_JOBS) formal-bad-inputs
	@failed=""; \
	for case in $(EQUIVALENCE_CASES); do \
		grep -q "^$$case FAIL " $(FORMAL)/cases/$$case.result || failed="$$failed $$case"; \
	done; \
	$(foreach case,$(FORMAL_TASK_CASES),test "$$(tr '\n' ' ' < $(FORMAL)/cases/task_$(case)/run/tasks)" = "$(FORMAL_EXPECTED_$(case)) " || failed="$$failed $(case)";) \
	cat $(patsubst %,$(FORMAL)/cases/%.result,$(EQUIVALENCE_CASES)) $(patsubst %,$(FORMAL)/cases/task_%.result,$(FORMAL_TASK_CASES)); \
	if [ -n "$$failed" ]; then echo "FORMAL CASES FAIL:$$failed"; exit 1; fi; \
	echo "FORMAL CASES PASS: every bad input failed its proof"

FORCE:
