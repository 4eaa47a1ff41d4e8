include tools/checks_tools.mk

STAGE_DB ?= build/flow/3_3_place.odb
SPEF ?=
CHECKS = build/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS = $(wildcard tb/macros/*.sv)
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TIMING = STAGE_DB=$(STAGE_DB) SPEF=$(SPEF)

# The layout is only read. It is no prerequisite, so that make never rebuilds
# a stage that the flow owns.
define stage_present
	test -f $(STAGE_DB) || { echo "no layout database $(STAGE_DB)"; exit 1; }
endef

# Prints a check's log from its table on, and passes only on its PASS line.
define verdict
	sed -n '/$(2)/,$$p' $(1)
	grep -q "$(3) PASS" $(1) || { grep -q "$(3) FAIL" $(1) || echo "$(3) FAIL: no verdict in $(1)"; exit 1; }
endef

.PHONY: own-checks clock-paths own-check-cases check-four-state check-four-state-case check-scan check-scan-case \
	check-clocks check-clocks-case check-hold-area check-hold-area-case check-slvt check-slvt-case \
	hold-table hold-table-case scan-netlist census check-correlation check-correlation-case \
	check-random-start check-random-start-case check-latency-kinds-case check-replay-case check-replay-slot-case check-memory-gate-case check-fifo-gate-case check-successor-gate-case power-table-case path-classes check-route-compare check-route-compare-case

own-checks:
	@failed=""; \
	for target in check-four-state check-scan check-clocks check-hold-area check-slvt hold-table spares check-revision-ties; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target STAGE_DB=$(STAGE_DB) SPEF=$(SPEF) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed on $(STAGE_DB)"; exit 1; fi; \
	echo "OWN CHECKS PASS on $(STAGE_DB)"

own-check-cases: check-four-state-case check-scan-case check-clocks-case check-hold-area-case \
	check-slvt-case hold-table-case check-correlation-case check-random-start-case check-latency-kinds-case \
	check-replay-case check-memory-gate-case check-fifo-gate-case check-successor-gate-case \
	power-table-case spares-case check-revision-case check-grade-runs-case check-revision-ties-case release-compare-case
	@echo "OWN CHECK CASES: every check failed on its bad input"

# FOUR-STATE RESET RUN
check-four-state:
	mkdir -p $(CHECKS)/four_state
	printf '%s\n' $(RTL_FILES) tb/cells/*.sv $(MACRO_MODELS) scripts/four_state_tb.sv > $(CHECKS)/four_state/files.f
	-$(FOUR_STATE_SIM) $(CHECKS)/four_state/files.f > $(CHECKS)/four_state/run.log 2>&1
	@$(call verdict,$(CHECKS)/four_state/run.log,^four-state:,FOUR-STATE)

# The response valid register loses its reset, so lp_rsp_valid stays unknown.
check-four-state-case:
	rm -rf $(CHECKS)/four_state_case
	mkdir -p $(CHECKS)/four_state_case
	cp -r rtl $(CHECKS)/four_state_case/
	patch -s -p1 -d $(CHECKS)/four_state_case < tests/cases/checks/rsp_valid_without_reset.patch
	printf '%s\n' $(addprefix $(CHECKS)/four_state_case/,$(RTL_FILES)) tb/cells/*.sv $(MACRO_MODELS) \
		scripts/four_state_tb.sv > $(CHECKS)/four_state_case/files.f
	! $(FOUR_STATE_SIM) $(CHECKS)/four_state_case/files.f > $(CHECKS)/four_state_case/run.log 2>&1
	grep "FOUR-STATE FAIL" $(CHECKS)/four_state_case/run.log
	grep -q "FOUR-STATE FAIL: unknown after reset: lp_rsp_valid" $(CHECKS)/four_state_case/run.log

# BENCH RUNS IN FOUR STATES
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

define bench_list
	test -n "$(BENCH_SIM)" || { echo "no simulator command for bench runs (BENCH_SIM)"; exit 1; }
	printf '%s\n' $(1) tb/cells/*.sv $(MACRO_MODELS) $(2) > $(3)
endef

# One bench run into its log. It passes on a zero exit and BENCH PASS as the
# last line, since the bench ends a failed run with $finish and a zero exit.
bench_run = { $(BENCH_SIM) $(1) $(2) > $(3) 2>&1 && [ "$$(tail -1 $(3))" = "BENCH PASS" ]; }

# RANDOM START
# The bench's reset runs from a random start of the unit's registers for each
# seed, 48 runs in about 30 s. An assertion of the RTL fails a run even where
# the bench passes.
RANDOM_START_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12
RANDOM_START_RUNS = reset_all reset_sweep reset_core reset_rx

random_start_runs = test -n "$(call random_start,1)" || { echo "no simulator option for a random start (random_start)"; exit 1; }; \
	failed=0; \
	for seed in $(2); do \
		for run in $(3); do \
			log=$(1)/seed$${seed}_$$run.log; \
			if $(call bench_run,$(1)/files.f,$(call random_start,$$seed) +test=$$run,$$log); then \
				echo "seed $$seed $$run: pass"; \
			else \
				failed=$$((failed + 1)); \
				echo "seed $$seed $$run: fail, last line '$$(tail -1 $$log)'"; \
				grep -m 2 -A 1 "ERROR" $$log | sed 's/^/    /'; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "RANDOM START FAIL: $$failed runs failed"; exit 1; fi; \
	echo "RANDOM START PASS"

check-random-start:
	rm -rf $(CHECKS)/random_start
	mkdir -p $(CHECKS)/random_start
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(CHECKS)/random_start/files.f)
	@$(call random_start_runs,$(CHECKS)/random_start,$(RANDOM_START_SEEDS),$(RANDOM_START_RUNS))

# Every small queue shows valid while empty, so its reader pops an empty
# queue once the reset ends. The queue's own check must catch it after a
# random start.
check-random-start-case:
	rm -rf $(CHECKS)/random_start_case
	mkdir -p $(CHECKS)/random_start_case
	cp -r rtl $(CHECKS)/random_start_case/
	patch -s -p1 -d $(CHECKS)/random_start_case < tests/cases/bench/fifo_valid_while_empty.patch
	$(call bench_list,$(addprefix $(CHECKS)/random_start_case/,$(RTL_FILES)),$(BENCH_FILES),$(CHECKS)/random_start_case/files.f)
	! ($(call random_start_runs,$(CHECKS)/random_start_case,2,workload)) > $(CHECKS)/random_start_case/check.log
	cat $(CHECKS)/random_start_case/check.log
	grep -q "RANDOM START FAIL: 1 runs failed" $(CHECKS)/random_start_case/check.log
	grep -q "dmu_fifo: pop while empty" $(CHECKS)/random_start_case/seed2_workload.log

# LATENCY KINDS
# The bench's probe of header words at the TX pins is removed, so no request
# latency is measured and the run must fail on the missing kind.
check-latency-kinds-case:
	rm -rf $(CHECKS)/latency_case
	mkdir -p $(CHECKS)/latency_case
	cp -r tb $(CHECKS)/latency_case/
	patch -s -p1 -d $(CHECKS)/latency_case < tests/cases/bench/header_probe_removed.patch
	$(call bench_list,$(RTL_FILES),$(addprefix $(CHECKS)/latency_case/,$(BENCH_FILES)),$(CHECKS)/latency_case/files.f)
	! $(call bench_run,$(CHECKS)/latency_case/files.f,+test=workload,$(CHECKS)/latency_case/run.log)
	grep "uncontended headers\|ERROR\|BENCH" $(CHECKS)/latency_case/run.log
	grep -q "ERROR: a latency budget was never measured in this run" $(CHECKS)/latency_case/run.log
	test "$$(tail -1 $(CHECKS)/latency_case/run.log)" = "BENCH FAIL"

# REPLAY AT THE EXPIRY
# Release 1.0's replay timer re-sends an access that is answered in the cycle
# of its expiry. The late-answer phase of the replay run must fail on it.
check-replay-case:
	rm -rf $(CHECKS)/replay_case
	mkdir -p $(CHECKS)/replay_case
	cp -r rtl $(CHECKS)/replay_case/
	patch -s -p1 -d $(CHECKS)/replay_case < tests/cases/bench/replay_release_1_0.patch
	$(call bench_list,$(addprefix $(CHECKS)/replay_case/,$(RTL_FILES)),$(BENCH_FILES),$(CHECKS)/replay_case/files.f)
	! $(call bench_run,$(CHECKS)/replay_case/files.f,+test=replay,$(CHECKS)/replay_case/run.log)
	grep "ERROR" $(CHECKS)/replay_case/run.log | head -4
	grep -q "sent again after tag" $(CHECKS)/replay_case/run.log

# An answer never clears the live bit of a send slot, so a re-send that waits in
# its slot behind a burst of writes still leaves after its answer.
REPLAY_SLOT_CASE = $(CHECKS)/replay_slot_case

check-replay-slot-case:
	rm -rf $(REPLAY_SLOT_CASE)
	mkdir -p $(REPLAY_SLOT_CASE)
	cp -r rtl $(REPLAY_SLOT_CASE)/
	patch -s -p1 -d $(REPLAY_SLOT_CASE) < tests/cases/bench/successor_slot_keeps_answered.patch
	$(call bench_list,$(addprefix $(REPLAY_SLOT_CASE)/,$(RTL_FILES)),$(BENCH_FILES),$(REPLAY_SLOT_CASE)/files.f)
	! $(call bench_run,$(REPLAY_SLOT_CASE)/files.f,+test=replay,$(REPLAY_SLOT_CASE)/run.log)
	grep -m 4 "ERROR" $(REPLAY_SLOT_CASE)/run.log
	grep -q "ERROR: tag [0-9]* sent again after the data flit of WRITE tag [0-9]*, accepted 7 clk_core cycles before its ROB write, so it left its send slot after its answer" \
		$(REPLAY_SLOT_CASE)/run.log
	test "$$(tail -1 $(REPLAY_SLOT_CASE)/run.log)" = "BENCH FAIL"

# MEMORY CLOCK GATE
# The gates of the outstanding table's memories take their enable a cycle
# late, so every access is clocked a cycle after its address and the bench
# must fail.
check-memory-gate-case:
	rm -rf $(CHECKS)/memory_gate_case
	mkdir -p $(CHECKS)/memory_gate_case
	cp -r rtl $(CHECKS)/memory_gate_case/
	patch -s -p1 -d $(CHECKS)/memory_gate_case < tests/cases/bench/memory_gate_late.patch
	$(call bench_list,$(addprefix $(CHECKS)/memory_gate_case/,$(RTL_FILES)),$(BENCH_FILES),$(CHECKS)/memory_gate_case/files.f)
	! $(call bench_run,$(CHECKS)/memory_gate_case/files.f,+test=workload,$(CHECKS)/memory_gate_case/run.log)
	grep -m 4 "ERROR" $(CHECKS)/memory_gate_case/run.log
	tail -1 $(CHECKS)/memory_gate_case/run.log | grep -q "BENCH FAIL"

# REGISTER CLOCK GATES
# A queue slot's gate stays shut in a cycle that also pops, so a push in that
# cycle is lost. The queue's own gate check must fire.
check-fifo-gate-case:
	rm -rf $(CHECKS)/fifo_gate_case
	mkdir -p $(CHECKS)/fifo_gate_case
	cp -r rtl $(CHECKS)/fifo_gate_case/
	patch -s -p1 -d $(CHECKS)/fifo_gate_case < tests/cases/bench/fifo_slot_gate_shut_on_pop.patch
	$(call bench_list,$(addprefix $(CHECKS)/fifo_gate_case/,$(RTL_FILES)),$(BENCH_FILES),$(CHECKS)/fifo_gate_case/files.f)
	! $(call bench_run,$(CHECKS)/fifo_gate_case/files.f,+test=workload,$(CHECKS)/fifo_gate_case/run.log)
	grep -m 2 "ERROR" $(CHECKS)/fifo_gate_case/run.log
	grep -q "dmu_fifo: slot [0-9]* written behind a closed gate" $(CHECKS)/fifo_gate_case/run.log

# The successor table's gates stay shut in a cycle with a release, so a
# link that meets a release is lost. The table's own gate check must fire.
check-successor-gate-case:
	rm -rf $(CHECKS)/successor_gate_case
	mkdir -p $(CHECKS)/successor_gate_case
	cp -r rtl $(CHECKS)/successor_gate_case/
	patch -s -p1 -d $(CHECKS)/successor_gate_case < tests/cases/bench/successor_gate_shut_by_release.patch
	$(call bench_list,$(addprefix $(CHECKS)/successor_gate_case/,$(RTL_FILES)),$(BENCH_FILES),$(CHECKS)/successor_gate_case/files.f)
	! $(call bench_run,$(CHECKS)/successor_gate_case/files.f,+test=workload,$(CHECKS)/successor_gate_case/run.log)
	grep -m 2 "ERROR" $(CHECKS)/successor_gate_case/run.log
	grep -q "dmu_successor: entry [0-9]* written behind a closed gate" $(CHECKS)/successor_gate_case/run.log

# REVISION REGISTER
# Release 4.0's RTL reads 0 at 0xFF, like any unlisted address, so the ring
# run must fail on REVISION there. It is built from its own file list and
# memory models. The same run must pass on the current RTL, so the failure
# comes from the register and not from the bench.
RELEASE_4_0_COMMIT = 223d180c58d3bb4ffc4827d35f24acf119550d3c
REVISION_CASE = $(CHECKS)/revision_case
# The value that the bench expects, from its own package
REVISION_EXPECTED = $(shell awk -F"4'd" '/REVISION_MAJOR =/ { split($$2, v, ";"); major = v[1] } \
	/REVISION_MINOR =/ { split($$2, v, ";"); minor = v[1] } END { if (major != "" && minor != "") printf "000000%x%x", major, minor }' tb/dmu_tb_pkg.sv)

.PHONY: check-revision-case

check-revision-case:
	@git cat-file -e $(RELEASE_4_0_COMMIT)^{commit} 2>/dev/null || { echo "check-revision-case: release 4.0's commit $(RELEASE_4_0_COMMIT) is not in this clone"; exit 1; }
	@echo "$(REVISION_EXPECTED)" | grep -qx "000000[0-9a-f][0-9a-f]" || { echo "check-revision-case: no REVISION value in tb/dmu_tb_pkg.sv"; exit 1; }
	rm -rf $(REVISION_CASE)
	mkdir -p $(REVISION_CASE)/release_4_0 $(REVISION_CASE)/current
	git archive $(RELEASE_4_0_COMMIT) rtl design.json tb/macros | tar -x -C $(REVISION_CASE)/release_4_0
	cd $(REVISION_CASE)/release_4_0 && printf '%s\n' \
		$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") > rtl_files.txt
	test -n "$(BENCH_SIM)" || { echo "no simulator command for bench runs (BENCH_SIM)"; exit 1; }
	printf '%s\n' $$(sed 's|^|$(REVISION_CASE)/release_4_0/|' $(REVISION_CASE)/release_4_0/rtl_files.txt) tb/cells/*.sv \
		$(REVISION_CASE)/release_4_0/tb/macros/*.sv $(BENCH_FILES) > $(REVISION_CASE)/release_4_0/files.f
	! $(call bench_run,$(REVISION_CASE)/release_4_0/files.f,+test=ring,$(REVISION_CASE)/release_4_0/run.log)
	grep -m 4 "ERROR" $(REVISION_CASE)/release_4_0/run.log
	grep -q "ERROR: REVISION reads 00000000 after power-up, expected $(REVISION_EXPECTED)" $(REVISION_CASE)/release_4_0/run.log
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(REVISION_CASE)/current/files.f)
	$(call bench_run,$(REVISION_CASE)/current/files.f,+test=ring,$(REVISION_CASE)/current/run.log)
	tail -1 $(REVISION_CASE)/current/run.log

# REVISION TIE CELLS
# Each REVISION bit has its own tie cell of the value's kind in the final
# layout, driving a net of its own. A copy with bit 4's cell of the other
# kind must fail.
REVISION_DEF ?= build/flow/final.def
.PHONY: check-revision-ties check-revision-ties-case

check-revision-ties:
	test -f $(REVISION_DEF) || { echo "no layout $(REVISION_DEF)"; exit 1; }
	mkdir -p $(CHECKS)/revision_ties
	python3 scripts/check_revision_ties.py --def $(REVISION_DEF) > $(CHECKS)/revision_ties/check.log \
		|| { cat $(CHECKS)/revision_ties/check.log; exit 1; }
	tail -1 $(CHECKS)/revision_ties/check.log

check-revision-ties-case:
	test -f $(REVISION_DEF) || { echo "no layout $(REVISION_DEF)"; exit 1; }
	mkdir -p $(CHECKS)/revision_ties
	python3 tests/cases/checks/revision_tie_swapped.py $(REVISION_DEF) $(CHECKS)/revision_ties/swapped.def
	! python3 scripts/check_revision_ties.py --def $(CHECKS)/revision_ties/swapped.def > $(CHECKS)/revision_ties/swapped.log
	grep "REVISION TIES FAIL: bit 4: TIELOx1_ASAP7_75t_R" $(CHECKS)/revision_ties/swapped.log

# GRADE RUNS
# The slow remotes of replay and reset_core answer after a time in ns, so only a run at the
# speed grade's period puts the 1,500 ns bound against TIMEOUT_MIN and the drain window in
# the cycles of 1.125 GHz.
GRADE_PERIOD = 0.8889
GRADE_RUNS = $(CHECKS)/grade_runs
GRADE_CASE = $(CHECKS)/grade_runs_case

.PHONY: check-grade-runs check-grade-runs-case

check-grade-runs:
	rm -rf $(GRADE_RUNS)
	mkdir -p $(GRADE_RUNS)
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(GRADE_RUNS)/files.f)
	@failed=""; \
	for run in replay reset_core; do \
		log=$(GRADE_RUNS)/$$run.log; \
		if $(call bench_run,$(GRADE_RUNS)/files.f,+test=$$run +period_ns=$(GRADE_PERIOD),$$log); then \
			echo "$$run at $(GRADE_PERIOD) ns: pass"; \
		else \
			failed="$$failed $$run"; \
			echo "$$run at $(GRADE_PERIOD) ns: fail, last line '$$(tail -1 $$log)'"; \
			grep -m 4 "ERROR" $$log | sed 's/^/    /'; \
		fi; \
		grep "longest remote answer" $$log | sed 's/^/    /'; \
	done; \
	if [ -n "$$failed" ]; then echo "GRADE RUNS FAIL:$$failed"; exit 1; fi; \
	echo "GRADE RUNS PASS"

# At 0.70 ns the remote's 1,500 ns take 2,143 clk_core cycles, beyond TIMEOUT_MIN, so replay
# sends accesses again while their first send is still live. At 0.55 ns an answer to a read
# sent just before a core reset outlasts the drain, and reset_core's first reads after the
# drain take it as their own.
check-grade-runs-case:
	rm -rf $(GRADE_CASE)
	mkdir -p $(GRADE_CASE)
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(GRADE_CASE)/files.f)
	! $(call bench_run,$(GRADE_CASE)/files.f,+test=replay +period_ns=0.70,$(GRADE_CASE)/replay.log)
	grep -m 4 "ERROR" $(GRADE_CASE)/replay.log
	grep -q "ERROR model: tag [0-9]* sent 2 times with 0 lost flits" $(GRADE_CASE)/replay.log
	! $(call bench_run,$(GRADE_CASE)/files.f,+test=reset_core +period_ns=0.55,$(GRADE_CASE)/reset_core.log)
	grep -m 4 "ERROR" $(GRADE_CASE)/reset_core.log
	grep -q "ERROR model: response for READ tag [0-9]* addr [0-9a-f]*: got status 0 requester [0-9]* data" \
		$(GRADE_CASE)/reset_core.log

# POWER TABLE
# The power table must refuse a cell that it cannot classify and a line of
# the activity that it cannot read.
power-table-case:
	mkdir -p $(CHECKS)/power_case
	! python3 scripts/power_table.py tests/cases/power/instances_unknown_cell.tsv tests/cases/power/activity.tcl \
		> $(CHECKS)/power_case/unknown.log 2>&1
	grep "not classified" $(CHECKS)/power_case/unknown.log
	! python3 scripts/power_table.py tests/cases/power/instances_unknown_cell.tsv tests/cases/power/activity_cut_line.tcl \
		> $(CHECKS)/power_case/cut.log 2>&1
	grep "line not understood" $(CHECKS)/power_case/cut.log

# SCAN SHIFT
# The kit's models are RVT only. Every flavor has the same function, so the
# simulated copy of the netlist names the RVT cell throughout.
scan-netlist:
	$(stage_present)
	mkdir -p $(CHECKS)/scan
	STAGE_DB=$(STAGE_DB) NETLIST=$(CHECKS)/scan/dmu.v $(CHECK_LAYOUT) scripts/write_netlist.tcl \
		> $(CHECKS)/scan/netlist.log 2>&1 || { tail -20 $(CHECKS)/scan/netlist.log; exit 1; }

check-scan: scan-netlist
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(CHECKS)/scan/dmu.v > $(CHECKS)/scan/dmu_rvt.v
	printf '%s\n' $(CHECKS)/scan/dmu_rvt.v $(CELL_MODELS) $(MACRO_MODELS) scripts/scan_tb.sv > $(CHECKS)/scan/files.f
	-$(SCAN_SIM) $(CHECKS)/scan/files.f > $(CHECKS)/scan/run.log 2>&1
	cd scripts && python3 check_scan.py --netlist ../$(CHECKS)/scan/dmu.v --log ../$(CHECKS)/scan/run.log

# One flop of chain 3 takes SI from its own D input, which cuts the chain.
# Where D's driver leads the trace into another part of the chain, the cut
# shows as scan flops left off every chain instead of a broken pattern.
check-scan-case: scan-netlist
	mkdir -p $(CHECKS)/scan_case
	cd scripts && python3 cut_scan_chain.py --netlist ../$(CHECKS)/scan/dmu.v --case ../tests/cases/checks/scan_chain_cut.txt \
		--output ../$(CHECKS)/scan_case/dmu.v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(CHECKS)/scan_case/dmu.v > $(CHECKS)/scan_case/dmu_rvt.v
	printf '%s\n' $(CHECKS)/scan_case/dmu_rvt.v $(CELL_MODELS) $(MACRO_MODELS) scripts/scan_tb.sv \
		> $(CHECKS)/scan_case/files.f
	-$(SCAN_SIM) $(CHECKS)/scan_case/files.f > $(CHECKS)/scan_case/run.log 2>&1
	! (cd scripts && python3 check_scan.py --netlist ../$(CHECKS)/scan_case/dmu.v \
		--log ../$(CHECKS)/scan_case/run.log) > $(CHECKS)/scan_case/check.log
	cat $(CHECKS)/scan_case/check.log
	grep -q "chain 3: the pattern never leaves scan_out\[3\] intact\|flops on the chains, [0-9]* scan flops in the netlist" \
		$(CHECKS)/scan_case/check.log

# CLOCK TREES
# One timing session for each corner and mode, since a session with several
# corners mixes their generated-clock latencies. Each corner reads its own
# extraction from SPEF_DIR, so a single SPEF is refused here.
define clock_runs
	$(stage_present)
	test -z "$(SPEF)" -o -n "$(SPEF_DIR)" || { echo "clock check: SPEF is one corner's, give SPEF_DIR with SS.spef, TT.spef and FF.spef"; exit 1; }
	mkdir -p $(1)
	for corner in SS TT FF; do \
		for mode in func shift; do \
			$(TIMING) SPEF_DIR=$(SPEF_DIR) CASE_TCL=$(2) CORNER=$$corner MODE=$$mode SDC=constraints/dmu_$$mode.sdc \
				$(CHECK_LAYOUT) scripts/clock_tree.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(1)/$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
endef

check-clocks:
	$(call clock_runs,$(CHECKS)/clocks,)
	python3 scripts/check_clocks.py --sdc constraints/dmu_func.sdc constraints/dmu_shift.sdc $(CHECKS)/clocks/*.log

# Twelve buffers ahead of one ring register's clock pin, which delay it by
# 150 ps (FF) to 290 ps (SS) in func and in the ring's shift tree. Then the
# same register clocked straight from the scan_clk pin, in no shift tree.
check-clocks-case:
	$(call clock_runs,$(CHECKS)/clocks_case,tests/cases/checks/clock_detour.tcl)
	! python3 scripts/check_clocks.py --sdc constraints/dmu_func.sdc constraints/dmu_shift.sdc \
		$(CHECKS)/clocks_case/*.log > $(CHECKS)/clocks_case/check.log
	grep "clk_ring\|CLOCKS FAIL" $(CHECKS)/clocks_case/check.log
	grep -q 'func .* clk_ring: skew .* latest at u_ring.aligned_q' $(CHECKS)/clocks_case/check.log
	grep -q 'shift .* clk_ring: skew .* latest at u_ring.aligned_q' $(CHECKS)/clocks_case/check.log
	$(call clock_runs,$(CHECKS)/clocks_untreed_case,tests/cases/checks/clock_without_tree.tcl)
	! python3 scripts/check_clocks.py --sdc constraints/dmu_func.sdc constraints/dmu_shift.sdc \
		$(CHECKS)/clocks_untreed_case/*.log > $(CHECKS)/clocks_untreed_case/check.log
	grep "in no tree\|CLOCKS FAIL" $(CHECKS)/clocks_untreed_case/check.log
	grep -q 'shift SS: clock pins in no tree: 1 (u_ring.aligned_q' $(CHECKS)/clocks_untreed_case/check.log

# CELL CENSUS
census:
	$(stage_present)
	mkdir -p $(CHECKS)
	STAGE_DB=$(STAGE_DB) CENSUS=$(CHECKS)/census.txt $(CHECK_LAYOUT) scripts/cell_census.tcl > $(CHECKS)/census.log 2>&1 \
		|| { tail -20 $(CHECKS)/census.log; exit 1; }

check-hold-area: census
	python3 scripts/check_cells.py --census $(CHECKS)/census.txt --check hold-area

check-slvt: census
	python3 scripts/check_cells.py --census $(CHECKS)/census.txt --check slvt

# 10,000 delay cells and 10,000 hold-named buffers added to the layout.
check-hold-area-case:
	$(stage_present)
	mkdir -p $(CHECKS)/cells_case
	STAGE_DB=$(STAGE_DB) CENSUS=$(CHECKS)/cells_case/hold.txt CASE_TCL=tests/cases/checks/hold_cells_added.tcl \
		$(CHECK_LAYOUT) scripts/cell_census.tcl > $(CHECKS)/cells_case/hold.log 2>&1
	! python3 scripts/check_cells.py --census $(CHECKS)/cells_case/hold.txt --check hold-area \
		> $(CHECKS)/cells_case/hold_check.log
	cat $(CHECKS)/cells_case/hold_check.log
	grep -q "HOLD AREA FAIL" $(CHECKS)/cells_case/hold_check.log

# Every RVT cell swapped to SLVT.
check-slvt-case:
	$(stage_present)
	mkdir -p $(CHECKS)/cells_case
	STAGE_DB=$(STAGE_DB) CENSUS=$(CHECKS)/cells_case/slvt.txt CASE_TCL=tests/cases/checks/slvt_swapped.tcl \
		$(CHECK_LAYOUT) scripts/cell_census.tcl > $(CHECKS)/cells_case/slvt.log 2>&1
	! python3 scripts/check_cells.py --census $(CHECKS)/cells_case/slvt.txt --check slvt \
		> $(CHECKS)/cells_case/slvt_check.log
	cat $(CHECKS)/cells_case/slvt_check.log
	grep -q "SLVT FAIL" $(CHECKS)/cells_case/slvt_check.log

# HOLD-FIX TABLE
# Fast corner. Core to half and macro pins are read in func, scan stitches in
# shift. SIGNOFF_TIMING may name sign-off's sta.tsv of shift at FF, whose
# hold slacks are then printed beside the watched stitches.
define hold_runs
	$(stage_present)
	mkdir -p $(1)
	for mode in func shift; do \
		$(TIMING) SPEF_DIR=$(SPEF_DIR) CASE_TCL=$(2) CORNER=FF MODE=$$mode SDC=constraints/dmu_$$mode.sdc \
			$(CHECK_LAYOUT) scripts/hold_table.tcl > $(1)/$$mode.log 2>&1 \
			|| { tail -20 $(1)/$$mode.log; exit 1; }; \
	done
endef

hold-table: census
	$(call hold_runs,$(CHECKS)/hold,)
	python3 scripts/hold_table.py --census $(CHECKS)/census.txt $(if $(SIGNOFF_TIMING),--signoff-tsv $(SIGNOFF_TIMING)) \
		$(CHECKS)/hold/func.log $(CHECKS)/hold/shift.log

# 24 buffers delay the capture clock of a clk_half register fed from clk_core.
# Then every lockup latch is made transparent while its clock is high, so
# that the stitch out of it meets the next domain on the same edge.
hold-table-case: census
	$(call hold_runs,$(CHECKS)/hold_case,tests/cases/checks/hold_capture_late.tcl)
	! python3 scripts/hold_table.py --census $(CHECKS)/census.txt $(CHECKS)/hold_case/func.log $(CHECKS)/hold_case/shift.log \
		> $(CHECKS)/hold_case/check.log
	cat $(CHECKS)/hold_case/check.log
	grep -q "core to half: worst FF hold slack .* at u_req_port.ready_q" $(CHECKS)/hold_case/check.log
	$(call hold_runs,$(CHECKS)/hold_latch_case,tests/cases/checks/lockup_latch_high.tcl)
	! python3 scripts/hold_table.py --census $(CHECKS)/census.txt $(CHECKS)/hold_latch_case/func.log \
		$(CHECKS)/hold_latch_case/shift.log > $(CHECKS)/hold_latch_case/check.log
	grep "out of latch\|scan stitches\|HOLD TABLE" $(CHECKS)/hold_latch_case/check.log
	grep -q "out of latch scan_lockup_.*/Q to .*/SI: -" $(CHECKS)/hold_latch_case/check.log

# ROUTE COMPARE
# Release 3.0's tree compare of the route table against release 2.0's plain
# compare (a copy of commit e5b078d's, kept with the tests), by proof. The bad
# case swaps the order of the groups in the tree.
ROUTE_PROOF = ROUTE_PREVIOUS=$(CHECKS)/route/previous.sv yosys -q -c scripts/route_compare.tcl

$(CHECKS)/route/previous.sv: tests/fixtures/release_2_0/rtl/dmu_route.sv
	mkdir -p $(@D)
	sed 's/^module dmu_route$$/module dmu_route_previous/' $< > $@
	grep -q "^module dmu_route_previous" $@

check-route-compare: $(CHECKS)/route/previous.sv
	ROUTE_CHECKED=rtl/dmu_route.sv $(ROUTE_PROOF) > $(CHECKS)/route/compare.log 2>&1 \
		|| { tail -5 $(CHECKS)/route/compare.log; exit 1; }
	@echo "ROUTE COMPARE PASS: the route table equals release 2.0's"

check-route-compare-case: $(CHECKS)/route/previous.sv
	sed -f tests/cases/checks/route_compare_swapped.sed rtl/dmu_route.sv > $(CHECKS)/route/swapped.sv
	! cmp -s rtl/dmu_route.sv $(CHECKS)/route/swapped.sv
	! ROUTE_CHECKED=$(CHECKS)/route/swapped.sv $(ROUTE_PROOF) > $(CHECKS)/route/swapped.log 2>&1
	grep -q "unproven" $(CHECKS)/route/swapped.log

# CLOCK PATH OF A PIN
# The tree stage by stage up to each of CLOCK_PINS (clock pins of registers or
# memories), in one mode and corner, for reading where an insertion comes from.
CLOCK_PINS ?=
CLOCK_MODE ?= shift
CLOCK_CORNER ?= SS

clock-paths:
	$(stage_present)
	test -n "$(CLOCK_PINS)" || { echo "clock-paths: name the clock pins in CLOCK_PINS"; exit 1; }
	mkdir -p $(CHECKS)/clock_paths
	$(TIMING) SPEF_DIR=$(SPEF_DIR) CORNER=$(CLOCK_CORNER) MODE=$(CLOCK_MODE) SDC=constraints/dmu_$(CLOCK_MODE).sdc \
		CLOCK_PINS='$(CLOCK_PINS)' $(CHECK_LAYOUT) scripts/clock_path.tcl \
		> $(CHECKS)/clock_paths/$(CLOCK_MODE)_$(CLOCK_CORNER).log 2>&1 || { tail -20 $(CHECKS)/clock_paths/$(CLOCK_MODE)_$(CLOCK_CORNER).log; exit 1; }
	sed -n '/^CLOCK PIN/,/data arrival time/p' $(CHECKS)/clock_paths/$(CLOCK_MODE)_$(CLOCK_CORNER).log

# PATH CLASSES
# A report, not a check: every setup endpoint within PATH_SLACK ps of failing,
# grouped by class and unit pair, with the worst path of each class. Each
# mode at each corner, on SPEF_DIR's extractions where given.
PATH_SLACK ?= 150
path-classes:
	$(stage_present)
	mkdir -p $(CHECKS)/paths
	for mode in func shift; do for corner in SS TT FF; do \
		$(TIMING) SPEF_DIR=$(SPEF_DIR) CORNER=$$corner SDC=constraints/dmu_$$mode.sdc SLACK_LIMIT=$(PATH_SLACK) \
			REPORT=$(CHECKS)/paths/$${mode}_$$corner.txt $(CHECK_LAYOUT) scripts/path_classes.tcl \
			> $(CHECKS)/paths/$${mode}_$$corner.log 2>&1 || { tail -20 $(CHECKS)/paths/$${mode}_$$corner.log; exit 1; }; \
		cat $(CHECKS)/paths/$${mode}_$$corner.txt; \
	done; done

# SLACK CORRELATION
# The flow's extracted slack of the final layout against sign-off's, per mode
# and corner. Each mode's ECO hold margin must cover the largest step by
# which the flow reads more hold slack than sign-off.
ECO_LOGS ?= build/flow/6_eco_extract_func.log build/flow/6_eco_extract_shift.log
SIGNOFF_DIR ?= build/signoff/dmu
ECO_MARGINS = $(shell sed -n 's/^set eco_hold_margin {shift \([0-9.]*\) func \([0-9.]*\)}.*/func=\2 shift=\1/p' flow/settings.tcl)

check-correlation:
	test -n "$(ECO_MARGINS)" || { echo "correlation: no ECO hold margins in flow/settings.tcl"; exit 1; }
	python3 scripts/slack_correlation.py --flow $(ECO_LOGS) --signoff $(SIGNOFF_DIR) --margin $(ECO_MARGINS)

# A flow log that reads 15 ps more shift hold at FF than sign-off.
check-correlation-case:
	mkdir -p $(CHECKS)
	! python3 scripts/slack_correlation.py --flow tests/cases/checks/correlation/flow.log \
		--signoff tests/cases/checks/correlation/signoff --margin $(ECO_MARGINS) > $(CHECKS)/correlation_case.log
	grep -q "shift: 3 hold endpoints compared, the flow reads at most 15.0 ps" $(CHECKS)/correlation_case.log
	grep "CORRELATION FAIL" $(CHECKS)/correlation_case.log
