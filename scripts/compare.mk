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
RELEASE_COMPARE = python3 scripts/release_compare.py --platform $(PLATFORM_DIR)

# A release folder outside this checkout, such as a release run's clone, is
# named in the record by the release and the commit that built it, and its
# files from that folder.
RELEASE_OLD_COMMIT ?= $(shell git -C $(RELEASE_OLD) rev-parse --short=7 HEAD 2>/dev/null)
RELEASE_NEW_COMMIT ?= $(shell git -C $(RELEASE_NEW) rev-parse --short=7 HEAD 2>/dev/null)

.PHONY: release-compare release-compare-case

# The tables stay in release.rst.new when an input is missing or belongs to
# another layout, so that a partial comparison is never taken for the record.
release-compare:
	test -n "$(RELEASE_OLD)" || { echo "release-compare: set RELEASE_OLD to a build folder"; exit 1; }
	test -n "$(RELEASE_OLD_COMMIT)" || { echo "release-compare: no commit for $(RELEASE_OLD), set RELEASE_OLD_COMMIT"; exit 1; }
	test -n "$(RELEASE_NEW_COMMIT)" || { echo "release-compare: no commit for $(RELEASE_NEW), set RELEASE_NEW_COMMIT"; exit 1; }
	mkdir -p $(COMPARE)
	$(RELEASE_COMPARE) --units $(UNIT_COMPARISON) \
		--old $(RELEASE_OLD_NAME) --old-def $(RELEASE_OLD_DEF) \
		--old-build $(RELEASE_OLD) --old-source "release $(RELEASE_OLD_NAME), commit $(RELEASE_OLD_COMMIT)" \
		--old-signoff $(RELEASE_OLD_SIGNOFF) --old-checks $(RELEASE_OLD_CHECKS) \
		--new $(RELEASE_NEW_NAME) --new-def $(RELEASE_NEW_DEF) \
		--new-build $(RELEASE_NEW) --new-source "release $(RELEASE_NEW_NAME), commit $(RELEASE_NEW_COMMIT)" \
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
	$(RELEASE_COMPARE) $(call compare_release_args,old,a,$(COMPARE_CASE)/whole) \
		$(call compare_release_args,new,b,$(COMPARE_CASE)/whole) > $(COMPARE_CASE)/whole.rst
	! $(RELEASE_COMPARE) $(call compare_release_args,old,a,$(COMPARE_CASE)/whole) \
		$(call compare_release_args,new,b,$(COMPARE_CASE)/cut) > $(COMPARE_CASE)/cut.rst 2> $(COMPARE_CASE)/cut.err
	cat $(COMPARE_CASE)/cut.err
	grep -q "^release_compare: $(COMPARE_CASE)/cut/checks/hold/shift.log: missing$$" $(COMPARE_CASE)/cut.err
	test "$$(wc -l < $(COMPARE_CASE)/cut.err)" -eq 1
	grep -q "^scan stitches .* missing " $(COMPARE_CASE)/cut.rst

# The same release named by an absolute path must fail, and pass again once
# its build folder and commit are given.
	! $(RELEASE_COMPARE) $(call compare_release_args,old,a,$(abspath $(COMPARE_CASE)/whole)) \
		$(call compare_release_args,new,b,$(COMPARE_CASE)/whole) > $(COMPARE_CASE)/outside.rst 2> $(COMPARE_CASE)/outside.err
	grep "outside the project" $(COMPARE_CASE)/outside.err
	$(RELEASE_COMPARE) $(call compare_release_args,old,a,$(abspath $(COMPARE_CASE)/whole)) \
		--old-build $(abspath $(COMPARE_CASE)/whole) --old-source "release a, commit 0000000" \
		$(call compare_release_args,new,b,$(COMPARE_CASE)/whole) > $(COMPARE_CASE)/named.rst
	grep -q "^a  *flow/final.def (release a, commit 0000000) " $(COMPARE_CASE)/named.rst
