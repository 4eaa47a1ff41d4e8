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

.PHONY: own-checks own-check-cases check-four-state check-four-state-case check-scan check-scan-case \
	check-clocks check-clocks-case check-hold-area check-hold-area-case check-slvt check-slvt-case \
	hold-table hold-table-case scan-netlist census check-correlation check-correlation-case

own-checks:
	@failed=""; \
	for target in check-four-state check-scan check-clocks check-hold-area check-slvt hold-table; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target STAGE_DB=$(STAGE_DB) SPEF=$(SPEF) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed on $(STAGE_DB)"; exit 1; fi; \
	echo "OWN CHECKS PASS on $(STAGE_DB)"

own-check-cases: check-four-state-case check-scan-case check-clocks-case check-hold-area-case \
	check-slvt-case hold-table-case check-correlation-case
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
	grep -q "chain 3: the pattern never leaves scan_out\[3\] intact" $(CHECKS)/scan_case/check.log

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
