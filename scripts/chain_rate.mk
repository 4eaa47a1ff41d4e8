# CHAIN RATE
# The chain_rate run offers chains of 3, 4 and 8 adjacent accesses to one word
# at full rate, at the speed grade's period, and each case must be accepted at
# 1000 permille. The bad input puts back the send arbiter's rule of one send in
# flight, under which only the rate falls, so every ERROR must be a rate line.
CHAIN_RATE = $(CHECKS)/chain_rate
CHAIN_RATE_CASE = $(CHECKS)/chain_rate_case
CHAIN_RATE_ARGS = +test=chain_rate +period_ns=$(GRADE_PERIOD)
CHAIN_RATE_ERROR = ERROR: chains of [0-9]* [A-Za-z ]*, remote [0-9]* ns, accepted at [0-9]* per 1000 offered clk_half cycles, goal 1000

.PHONY: check-chain-rate check-chain-rate-case

check-chain-rate:
	rm -rf $(CHAIN_RATE)
	mkdir -p $(CHAIN_RATE)
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(CHAIN_RATE)/files.f)
	$(call bench_run,$(CHAIN_RATE)/files.f,$(CHAIN_RATE_ARGS),$(CHAIN_RATE)/run.log) \
		|| { grep -m 8 "ERROR" $(CHAIN_RATE)/run.log; echo "chain_rate: last line '$$(tail -1 $(CHAIN_RATE)/run.log)'"; exit 1; }
	grep "^chains of\|^FIGURE accept_permille_chain" $(CHAIN_RATE)/run.log
	tail -1 $(CHAIN_RATE)/run.log

check-chain-rate-case:
	rm -rf $(CHAIN_RATE_CASE)
	mkdir -p $(CHAIN_RATE_CASE)
	cp -r rtl $(CHAIN_RATE_CASE)/
	patch -s -p1 -d $(CHAIN_RATE_CASE) < tests/cases/bench/successor_one_send_in_three.patch
	$(call bench_list,$(addprefix $(CHAIN_RATE_CASE)/,$(RTL_FILES)),$(BENCH_FILES),$(CHAIN_RATE_CASE)/files.f)
	! $(call bench_run,$(CHAIN_RATE_CASE)/files.f,$(CHAIN_RATE_ARGS),$(CHAIN_RATE_CASE)/run.log)
	grep -m 8 "ERROR" $(CHAIN_RATE_CASE)/run.log
	grep -q "ERROR: chains of 8 READs, remote 40 ns, accepted at [0-9]* per 1000 offered clk_half cycles, goal 1000" \
		$(CHAIN_RATE_CASE)/run.log
	test "$$(grep -c "ERROR" $(CHAIN_RATE_CASE)/run.log)" = "$$(grep -c "$(CHAIN_RATE_ERROR)" $(CHAIN_RATE_CASE)/run.log)"
	tail -1 $(CHAIN_RATE_CASE)/run.log | grep -x "BENCH FAIL"

# SEND SLOT CASES
# Two copies of the successor break the send arbiter's rules, and the RTL's
# own checks must stop a run that loads the slots: without the sit-out a tag
# is granted twice in a row (chain_rate), and with the read stage left out
# of the room count a send is written into a used slot (rates).
SLOT_CASES = $(CHECKS)/successor_slot_cases

.PHONY: check-successor-slot-cases

check-successor-slot-cases:
	rm -rf $(SLOT_CASES)
	for case in no_sit_out room_without_read; do \
		mkdir -p $(SLOT_CASES)/$$case && cp -r rtl $(SLOT_CASES)/$$case/ && \
		patch -s -p1 -d $(SLOT_CASES)/$$case < tests/cases/bench/successor_$$case.patch || exit 1; \
	done
	$(call bench_list,$(addprefix $(SLOT_CASES)/no_sit_out/,$(RTL_FILES)),$(BENCH_FILES),$(SLOT_CASES)/no_sit_out/files.f)
	! $(call bench_run,$(SLOT_CASES)/no_sit_out/files.f,$(CHAIN_RATE_ARGS),$(SLOT_CASES)/no_sit_out/run.log)
	grep -m 2 "ERROR" $(SLOT_CASES)/no_sit_out/run.log
	grep -q "dmu_successor: tag [0-9]* granted twice in a row" $(SLOT_CASES)/no_sit_out/run.log
	tail -1 $(SLOT_CASES)/no_sit_out/run.log | grep -x "BENCH FAIL"
	$(call bench_list,$(addprefix $(SLOT_CASES)/room_without_read/,$(RTL_FILES)),$(BENCH_FILES),$(SLOT_CASES)/room_without_read/files.f)
	! $(call bench_run,$(SLOT_CASES)/room_without_read/files.f,+test=rates,$(SLOT_CASES)/room_without_read/run.log)
	grep -m 2 "ERROR" $(SLOT_CASES)/room_without_read/run.log
	grep -q "dmu_successor: send slot [0-9] overwritten" $(SLOT_CASES)/room_without_read/run.log
	tail -1 $(SLOT_CASES)/room_without_read/run.log | grep -x "BENCH FAIL"
