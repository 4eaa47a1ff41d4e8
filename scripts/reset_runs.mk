# RING WRITE ACROSS A CORE RESET
# The ring_reset_write run starts a minimum core reset at 5 ns steps over a ring
# WRITE and its handshake, at the speed grade's period, once for TIMEOUT and once
# for a route word. Without the write replay, the resets inside the handshake
# lose the write, and only the sweep's own checks may fail.
RING_WRITE = $(CHECKS)/ring_reset_write
RING_WRITE_CASE = $(CHECKS)/ring_reset_write_case
RING_WRITE_ARGS = +test=ring_reset_write +period_ns=$(GRADE_PERIOD)
RING_WRITE_ERROR = ERROR: [A-Z_0-9]* reads [0-9a-fx]* after a core reset [0-9.]* ns after the last byte of its WRITE, inside the handshake, written [0-9a-fx]*

.PHONY: check-ring-reset-write check-ring-reset-write-case check-scan-shift check-scan-shift-case

check-ring-reset-write:
	rm -rf $(RING_WRITE)
	mkdir -p $(RING_WRITE)
	$(call bench_list,$(RTL_FILES),$(BENCH_FILES),$(RING_WRITE)/files.f)
	$(call bench_run,$(RING_WRITE)/files.f,$(RING_WRITE_ARGS),$(RING_WRITE)/run.log) \
		|| { grep -m 4 "ERROR" $(RING_WRITE)/run.log; echo "ring_reset_write: last line '$$(tail -1 $(RING_WRITE)/run.log)'"; exit 1; }
	grep "^ring reset write[A-Z_0-9 ]*:\|^FIGURE ring" $(RING_WRITE)/run.log
	tail -1 $(RING_WRITE)/run.log

check-ring-reset-write-case:
	rm -rf $(RING_WRITE_CASE)
	mkdir -p $(RING_WRITE_CASE)
	cp -r rtl $(RING_WRITE_CASE)/
	patch -s -p1 -d $(RING_WRITE_CASE) < tests/cases/bench/ring_write_replay_removed.patch
	$(call bench_list,$(addprefix $(RING_WRITE_CASE)/,$(RTL_FILES)),$(BENCH_FILES),$(RING_WRITE_CASE)/files.f)
	! $(call bench_run,$(RING_WRITE_CASE)/files.f,$(RING_WRITE_ARGS),$(RING_WRITE_CASE)/run.log)
	grep -m 4 "ERROR" $(RING_WRITE_CASE)/run.log
	grep -q "ERROR: TIMEOUT reads 2048 after a core reset [0-9.]* ns after the last byte of its WRITE, inside the handshake, written 30[0-9][0-9]" \
		$(RING_WRITE_CASE)/run.log
	grep -q "ERROR: ROUTE_CTRL0 reads 0x0 after a core reset [0-9.]* ns after the last byte of its WRITE, inside the handshake, written 0x[0-9a-f]*07" \
		$(RING_WRITE_CASE)/run.log
	test "$$(grep -c "ERROR" $(RING_WRITE_CASE)/run.log)" = "$$(grep -c "$(RING_WRITE_ERROR)" $(RING_WRITE_CASE)/run.log)"
	tail -1 $(RING_WRITE_CASE)/run.log | grep -x "BENCH FAIL"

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
