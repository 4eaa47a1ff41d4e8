# BANK LOAD
# The bank_load run drives full-rate traffic while successors and a re-send,
# all on even tags, read OST bank 0. It must pass on the RTL, and fail on a
# copy of the RTL with a wrong bank priority and on every OST mutant.
BANK_LOAD = $(CHECKS)/bank_load
BANK_LOAD_CASE = $(CHECKS)/bank_load_case
OST_MUTANTS = $(CHECKS)/ost_mutants
OST_MUTANT_RUNS = bank_load

BANK_RATE_CASE = $(CHECKS)/bank_rate_case

.PHONY: check-bank-load check-bank-load-case check-bank-rate-case check-ost-mutants

check-bank-load:
	rm -rf $(BANK_LOAD)
	mkdir -p $(BANK_LOAD)
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(BANK_LOAD)/files.f)
	$(call bench_run,$(BANK_LOAD)/files.f,+test=bank_load,$(BANK_LOAD)/run.log) \
		|| { grep -m 4 "ERROR" $(BANK_LOAD)/run.log; echo "bank_load: last line '$$(tail -1 $(BANK_LOAD)/run.log)'"; exit 1; }
	grep "^bank load round\|^FIGURE accept_permille_bank_load" $(BANK_LOAD)/run.log
	tail -1 $(BANK_LOAD)/run.log

# A send takes its bank from an allocate, and the allocate's write is lost.
# The busy flags carry only the retire, so the RTL's own check of a send into
# a busy bank stays silent and the bench alone must see the damage, at the
# retire that reads another access's word A.
check-bank-load-case:
	rm -rf $(BANK_LOAD_CASE)
	mkdir -p $(BANK_LOAD_CASE)
	cp -r rtl $(BANK_LOAD_CASE)/
	patch -s -p1 -d $(BANK_LOAD_CASE) < tests/cases/bench/ost_send_over_allocate.patch
	$(call bench_list,$(addprefix $(BANK_LOAD_CASE)/,$(RTL_FILES)),$(BENCH_FILES),$(BANK_LOAD_CASE)/files.f)
	! $(call bench_run,$(BANK_LOAD_CASE)/files.f,+test=bank_load,$(BANK_LOAD_CASE)/run.log)
	grep -m 4 "ERROR" $(BANK_LOAD_CASE)/run.log
	grep -q "ERROR: [A-Z]* tag [0-9]* retired .*, so its retire read another access's OST word A" $(BANK_LOAD_CASE)/run.log
	! grep -q "send granted into a busy bank" $(BANK_LOAD_CASE)/run.log
	test "$$(tail -1 $(BANK_LOAD_CASE)/run.log)" = "BENCH FAIL"

# Bank 0 takes a send in only one cycle of eight. Acceptance, order and
# data stay right, and only the rate of the sends into bank 0 shows it.
check-bank-rate-case:
	rm -rf $(BANK_RATE_CASE)
	mkdir -p $(BANK_RATE_CASE)
	cp -r rtl $(BANK_RATE_CASE)/
	patch -s -p1 -d $(BANK_RATE_CASE) < tests/cases/bench/ost_bank_0_sends_one_in_8.patch
	$(call bench_list,$(addprefix $(BANK_RATE_CASE)/,$(RTL_FILES)),$(BENCH_FILES),$(BANK_RATE_CASE)/files.f)
	! $(call bench_run,$(BANK_RATE_CASE)/files.f,+test=bank_load,$(BANK_RATE_CASE)/run.log)
	grep -m 4 "ERROR" $(BANK_RATE_CASE)/run.log
	grep -q "ERROR: bank load round [0-9]*: sends [0-9]* to [0-9]* into OST bank 0 left the TX pins [0-9]* cycles apart, [0-9]* behind one send in 4 cycles, limit 30" $(BANK_RATE_CASE)/run.log
	test "$$(grep -c "ERROR" $(BANK_RATE_CASE)/run.log)" = "$$(grep -c "ERROR: bank load round" $(BANK_RATE_CASE)/run.log)"
	test "$$(tail -1 $(BANK_RATE_CASE)/run.log)" = "BENCH FAIL"

# Each mutant counts as caught only where the bench itself ends with BENCH
# FAIL. A copy that does not patch, build or finish is a miss.
check-ost-mutants:
	test -n "$(BENCH_SIM)" || { echo "no simulator command for bench runs (BENCH_SIM)"; exit 1; }
	rm -rf $(OST_MUTANTS)
	mkdir -p $(OST_MUTANTS)
	@missed=""; \
	count=0; \
	for case in tests/cases/bench/ost_mutant_*.patch; do \
		name=$$(basename $$case .patch); \
		dir=$(OST_MUTANTS)/$$name; \
		count=$$((count + 1)); \
		mkdir -p $$dir; \
		cp -r rtl $$dir/; \
		if ! patch -s -p1 -d $$dir < $$case; then \
			echo "$$name: the patch does not apply"; \
			missed="$$missed $$name"; \
			continue; \
		fi; \
		printf '%s\n' $(addprefix $$dir/,$(RTL_FILES)) tb/cells/*.sv $(MACRO_MODELS) $(BENCH_FILES) > $$dir/files.f; \
		caught=""; \
		for run in $(OST_MUTANT_RUNS); do \
			$(BENCH_SIM) $$dir/files.f +test=$$run > $$dir/$$run.log 2>&1; \
			if [ "$$(tail -1 $$dir/$$run.log)" = "BENCH FAIL" ]; then \
				caught="$$caught $$run"; \
				echo "$$name: caught by $$run, $$(grep -m 1 '^[0-9.]* ns ERROR' $$dir/$$run.log)"; \
			else \
				echo "$$name: not caught by $$run, last line '$$(tail -1 $$dir/$$run.log)'"; \
			fi; \
		done; \
		[ -n "$$caught" ] || missed="$$missed $$name"; \
	done; \
	if [ $$count -eq 0 ]; then echo "OST MUTANTS FAIL: no mutant in tests/cases/bench"; exit 1; fi; \
	if [ -n "$$missed" ]; then echo "OST MUTANTS FAIL:$$missed"; exit 1; fi; \
	echo "OST MUTANTS PASS: $$count of $$count caught"

# REQUEST QUEUE DRAIN
# A unit bench of the request port and the issue unit holds the scoreboard
# answer low for 1 to 16 cycles at both clk_half phases under full-rate
# traffic.
DRAIN = $(CHECKS)/drain
DRAIN_CASE = $(CHECKS)/drain_case
DRAIN_RTL = rtl/dmu_pkg.sv rtl/dmu_clock_divider.sv rtl/dmu_clock_gate.sv rtl/dmu_fifo.sv rtl/dmu_req_port.sv rtl/dmu_issue.sv
DRAIN_BENCH = tb/units/dmu_drain_tb.sv

.PHONY: check-drain check-drain-case

check-drain check-drain-case: BENCH_SIM = $(DRAIN_SIM)

check-drain:
	test -n "$(DRAIN_SIM)" || { echo "no simulator command for the drain bench (DRAIN_SIM)"; exit 1; }
	rm -rf $(DRAIN)
	mkdir -p $(DRAIN)
	$(call bench_list,$(DRAIN_RTL),$(DRAIN_BENCH),$(DRAIN)/files.f)
	$(call bench_run,$(DRAIN)/files.f,,$(DRAIN)/run.log) \
		|| { grep -m 4 "ERROR" $(DRAIN)/run.log; echo "drain: last line '$$(tail -1 $(DRAIN)/run.log)'"; exit 1; }
	grep " 10 consecutive issues\|^accepted" $(DRAIN)/run.log
	tail -1 $(DRAIN)/run.log

# The request queue gets a ninth slot and a ninth credit, which lengthens the
# drain beyond the specification's 10 cycles.
check-drain-case:
	test -n "$(DRAIN_SIM)" || { echo "no simulator command for the drain bench (DRAIN_SIM)"; exit 1; }
	rm -rf $(DRAIN_CASE)
	mkdir -p $(DRAIN_CASE)
	cp -r rtl $(DRAIN_CASE)/
	patch -s -p1 -d $(DRAIN_CASE) < tests/cases/bench/request_queue_nine_slots.patch
	$(call bench_list,$(addprefix $(DRAIN_CASE)/,$(DRAIN_RTL)),$(DRAIN_BENCH),$(DRAIN_CASE)/files.f)
	! $(call bench_run,$(DRAIN_CASE)/files.f,,$(DRAIN_CASE)/run.log)
	grep -m 4 "ERROR" $(DRAIN_CASE)/run.log
	grep -q "ERROR: the head issued in 11 consecutive clk_core cycles (tags [0-9]* to [0-9]*) after sb_ok was low for [0-9]* cycles from .*, limit 10" $(DRAIN_CASE)/run.log
	test "$$(tail -1 $(DRAIN_CASE)/run.log)" = "BENCH FAIL"
