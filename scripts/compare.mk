# RELEASE COMPARISON
# Each release is a build folder. The earlier one keeps its layout in metal/
# after the metal-only ECO, the current one in flow/, so each DEF can be set
# on its own.
RELEASE_OLD ?=
RELEASE_NEW ?= build
RELEASE_OLD_NAME ?= 4.1
RELEASE_NEW_NAME ?= 5.0
RELEASE_OLD_DEF ?= $(RELEASE_OLD)/metal/final.def
RELEASE_NEW_DEF ?= $(RELEASE_NEW)/flow/final.def
RELEASE_OLD_SIGNOFF ?= $(RELEASE_OLD)/signoff/dmu
RELEASE_NEW_SIGNOFF ?= $(RELEASE_NEW)/signoff/dmu
RELEASE_OLD_CHECKS ?= $(RELEASE_OLD)/checks
RELEASE_NEW_CHECKS ?= $(RELEASE_NEW)/checks
UNIT_COMPARISON ?= build/units/compare.rst
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
COMPARE = build/compare
# Release 5.0's power and drop come from the own stand-in checks (see signoff/pending).
STAND_IN_LIMITS ?= signoff/dmu.limits.toml
RELEASE_COMPARE_BASE = python3 scripts/release_compare.py --platform $(PLATFORM_DIR)
RELEASE_COMPARE = $(RELEASE_COMPARE_BASE) $(if $(STAND_IN_LIMITS),--new-stand-in-limits $(STAND_IN_LIMITS))

.PHONY: release-compare release-compare-case

# The tables stay in release.rst.new when an input is missing or belongs to
# another layout, so that a partial comparison is never taken for the record.
release-compare:
	test -n "$(RELEASE_OLD)" || { echo "release-compare: set RELEASE_OLD to a build folder"; exit 1; }
	mkdir -p $(COMPARE)
	$(RELEASE_COMPARE) --units $(UNIT_COMPARISON) \
		--old $(RELEASE_OLD_NAME) --old-def $(RELEASE_OLD_DEF) \
		--old-signoff $(RELEASE_OLD_SIGNOFF) --old-checks $(RELEASE_OLD_CHECKS) \
		--new $(RELEASE_NEW_NAME) --new-def $(RELEASE_NEW_DEF) \
		--new-signoff $(RELEASE_NEW_SIGNOFF) --new-checks $(RELEASE_NEW_CHECKS) \
		> $(COMPARE)/release.rst.new || { echo "release-compare: tables so far in $(COMPARE)/release.rst.new"; exit 1; }
	mv $(COMPARE)/release.rst.new $(COMPARE)/release.rst
	cat $(COMPARE)/release.rst

# A small complete release passes against itself. The same release without
# its shift-mode hold log must then fail and name that file alone.
COMPARE_CASE = $(COMPARE)/case
compare_release_args = --$(1) $(2) --$(1)-def $(3)/flow/final.def --$(1)-signoff $(3)/signoff/dmu --$(1)-checks $(3)/checks

release-compare-case:
	rm -rf $(COMPARE_CASE)
	mkdir -p $(COMPARE_CASE)
	cp -r tests/cases/checks/release_compare $(COMPARE_CASE)/whole
	cp -r tests/cases/checks/release_compare $(COMPARE_CASE)/cut
	rm $(COMPARE_CASE)/cut/checks/hold/shift.log
	$(RELEASE_COMPARE_BASE) $(call compare_release_args,old,a,$(COMPARE_CASE)/whole) \
		$(call compare_release_args,new,b,$(COMPARE_CASE)/whole) > $(COMPARE_CASE)/whole.rst
	! $(RELEASE_COMPARE_BASE) $(call compare_release_args,old,a,$(COMPARE_CASE)/whole) \
		$(call compare_release_args,new,b,$(COMPARE_CASE)/cut) > $(COMPARE_CASE)/cut.rst 2> $(COMPARE_CASE)/cut.err
	cat $(COMPARE_CASE)/cut.err
	grep -q "^release_compare: $(COMPARE_CASE)/cut/checks/hold/shift.log: missing$$" $(COMPARE_CASE)/cut.err
	test "$$(wc -l < $(COMPARE_CASE)/cut.err)" -eq 1
	grep -q "^scan stitches .* missing " $(COMPARE_CASE)/cut.rst
