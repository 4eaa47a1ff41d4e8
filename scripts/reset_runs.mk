# RING WRITE ACROSS A CORE RESET
# The ring_reset_write run starts a minimum core reset at 5 ns steps over a ring
# WRITE and its handshake, at the speed grade's period, once for TIMEOUT and once
# for a route word. Without the write replay, the resets that must leave the
# written value lose it, and only the sweep's own checks may fail. The same run
# then puts a READ between a long core reset and a minimum one, and the bad input
# that replays the held READ as a write fails only those steps.
RING_WRITE = $(CHECKS)/ring_reset_write
RING_WRITE_CASE = $(CHECKS)/ring_reset_write_case
RING_READ_CASE = $(CHECKS)/ring_replay_read_case
RING_WRITE_ARGS = +test=ring_reset_write +period_ns=$(GRADE_PERIOD)
RING_WRITE_ERROR = ERROR: [A-Z_0-9]* reads [0-9a-fx]* after a core reset [0-9.]* ns after the last byte of its WRITE, which must land, written [0-9a-fx]*
RING_READ_ERROR = ERROR: [A-Z_0-9]* reads [0-9a-fx]* after a READ of [A-Z_0-9]* and two core resets, R1 [0-9.]* ns after L and R2 [0-9.]* ns after R1 ends, reset value [0-9a-fx]*

.PHONY: check-ring-reset-write check-ring-reset-write-case check-ring-replay-read-case check-scan-shift check-scan-shift-case

check-ring-reset-write:
	rm -rf $(RING_WRITE)
	mkdir -p $(RING_WRITE)
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(RING_WRITE)/files.f)
	$(call bench_run,$(RING_WRITE)/files.f,$(RING_WRITE_ARGS),$(RING_WRITE)/run.log) \
		|| { grep -m 4 "ERROR" $(RING_WRITE)/run.log; echo "ring_reset_write: last line '$$(tail -1 $(RING_WRITE)/run.log)'"; exit 1; }
	grep "^ring reset write[A-Z_0-9 ]*:\|^ring replay of read:\|^FIGURE ring" $(RING_WRITE)/run.log
	tail -1 $(RING_WRITE)/run.log

check-ring-reset-write-case:
	rm -rf $(RING_WRITE_CASE)
	mkdir -p $(RING_WRITE_CASE)
	cp -r rtl $(RING_WRITE_CASE)/
	patch -s -p1 -d $(RING_WRITE_CASE) < tests/cases/bench/ring_write_replay_removed.patch
	$(call bench_list,$(addprefix $(RING_WRITE_CASE)/,$(RTL_FILES)),$(BENCH_FILES),$(RING_WRITE_CASE)/files.f)
	! $(call bench_run,$(RING_WRITE_CASE)/files.f,$(RING_WRITE_ARGS),$(RING_WRITE_CASE)/run.log)
	grep -m 4 "ERROR" $(RING_WRITE_CASE)/run.log
	grep -q "ERROR: TIMEOUT reads 2048 after a core reset [0-9.]* ns after the last byte of its WRITE, which must land, written 30[0-9][0-9]" \
		$(RING_WRITE_CASE)/run.log
	grep -q "ERROR: ROUTE_CTRL0 reads 0x0 after a core reset [0-9.]* ns after the last byte of its WRITE, which must land, written 0x[0-9a-f]*07" \
		$(RING_WRITE_CASE)/run.log
	test "$$(grep -c "ERROR" $(RING_WRITE_CASE)/run.log)" = "$$(grep -c "$(RING_WRITE_ERROR)" $(RING_WRITE_CASE)/run.log)"
	tail -1 $(RING_WRITE_CASE)/run.log | grep -x "BENCH FAIL"

check-ring-replay-read-case:
	rm -rf $(RING_READ_CASE)
	mkdir -p $(RING_READ_CASE)
	cp -r rtl $(RING_READ_CASE)/
	patch -s -p1 -d $(RING_READ_CASE) < tests/cases/bench/ring_replay_of_read.patch
	$(call bench_list,$(addprefix $(RING_READ_CASE)/,$(RTL_FILES)),$(BENCH_FILES),$(RING_READ_CASE)/files.f)
	! $(call bench_run,$(RING_READ_CASE)/files.f,$(RING_WRITE_ARGS),$(RING_READ_CASE)/run.log)
	grep -m 4 "ERROR" $(RING_READ_CASE)/run.log
	grep -q "ERROR: ROUTE_CTRL5 reads 0x3f07 after a READ of ROUTE_CTRL5 and two core resets, R1 [0-9.]* ns after L and R2 [0-9.]* ns after R1 ends, reset value 0x0" \
		$(RING_READ_CASE)/run.log
	grep -q "ERROR: TIMEOUT reads 0 after a READ of TIMEOUT and two core resets, R1 [0-9.]* ns after L and R2 [0-9.]* ns after R1 ends, reset value 2048" \
		$(RING_READ_CASE)/run.log
	test "$$(grep -c "ERROR" $(RING_READ_CASE)/run.log)" = "$$(grep -c "$(RING_READ_ERROR)" $(RING_READ_CASE)/run.log)"
	tail -1 $(RING_READ_CASE)/run.log | grep -x "BENCH FAIL"

# SCAN SHIFT IN TRAFFIC
# The scan_shift run shifts for 400 scan_clk cycles while accesses flow on both
# links, then resets every domain and runs traffic and ring accesses again. Its
# bad input arms the scoreboard banks' checks in shift again, and the run ends at
# the first error, so the bench's own last line reports it.
SCAN_SHIFT = $(CHECKS)/scan_shift
SCAN_SHIFT_CASE = $(CHECKS)/scan_shift_case

check-scan-shift:
	rm -rf $(SCAN_SHIFT)
	mkdir -p $(SCAN_SHIFT)
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(SCAN_SHIFT)/files.f)
	$(call bench_run,$(SCAN_SHIFT)/files.f,+test=scan_shift,$(SCAN_SHIFT)/run.log) \
		|| { grep -m 4 "ERROR" $(SCAN_SHIFT)/run.log; echo "scan_shift: last line '$$(tail -1 $(SCAN_SHIFT)/run.log)'"; exit 1; }
	grep "^scan shift" $(SCAN_SHIFT)/run.log
	tail -1 $(SCAN_SHIFT)/run.log

check-scan-shift-case: BENCH_SIM = $(BENCH_SIM_FIRST_ERROR)

check-scan-shift-case:
	rm -rf $(SCAN_SHIFT_CASE)
	mkdir -p $(SCAN_SHIFT_CASE)
	cp -r rtl $(SCAN_SHIFT_CASE)/
	patch -s -p1 -d $(SCAN_SHIFT_CASE) < tests/cases/bench/sb_bank_checks_armed_in_shift.patch
	$(call bench_list,$(addprefix $(SCAN_SHIFT_CASE)/,$(RTL_FILES)),$(BENCH_FILES),$(SCAN_SHIFT_CASE)/files.f)
	! $(call bench_run,$(SCAN_SHIFT_CASE)/files.f,+test=scan_shift,$(SCAN_SHIFT_CASE)/run.log)
	grep -m 4 "ERROR" $(SCAN_SHIFT_CASE)/run.log
	grep -q "dmu_sb_bank: address held in two entries" $(SCAN_SHIFT_CASE)/run.log
	tail -1 $(SCAN_SHIFT_CASE)/run.log | grep -x "BENCH FAIL"
