# UNIT CENSUS
# Cells and flops per unit from a synthesis that keeps each unit's border.
# Release 4.1's RTL and constraints are synthesized with the current unit
# script, not with the script of their own commit, so that both releases are
# counted the same way.
UNITS = build/units
UNIT_RELEASE = 086df26
UNIT_RELEASE_NAME = 4.1
UNIT_CURRENT_NAME = 5.1
UNIT_RELEASE_SOURCE = $(UNITS)/release/source

.PHONY: unit-census unit-census-release

unit-census: $(UNITS)/current/census.txt
	cat $<

unit-census-release: $(UNITS)/compare.rst
	cat $(UNITS)/release/census.txt
	cat $<

# CURRENT RTL
$(UNITS)/current/dmu.v: UNIT_OUT = $(CURDIR)/$(UNITS)/current
$(UNITS)/current/dmu.v: $(call stamped,$(RTL) $(SDC_FILES) tools/synth_units.tcl tools/tools.mk)
	mkdir -p $(@D)
	$(UNIT_SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }

# RELEASE 4.1
$(UNITS)/release/dmu.v: UNIT_OUT = $(CURDIR)/$(UNITS)/release
$(UNITS)/release/dmu.v: $(call stamped,tools/synth_units.tcl tools/tools.mk)
	rm -rf $(UNIT_RELEASE_SOURCE)
	mkdir -p $(UNIT_RELEASE_SOURCE)
	git archive -o $(UNIT_RELEASE_SOURCE).tar $(UNIT_RELEASE) rtl constraints
	tar -x -f $(UNIT_RELEASE_SOURCE).tar -C $(UNIT_RELEASE_SOURCE)
	cd $(UNIT_RELEASE_SOURCE) && $(UNIT_SYNTHESIZE) > $(UNIT_OUT)/synth.log 2>&1 \
		|| { tail -40 $(UNIT_OUT)/synth.log; exit 1; }

# COUNTS AND COMPARISON
$(UNITS)/%/census.txt: $(UNITS)/%/dmu.v scripts/unit_census.py
	python3 scripts/unit_census.py $< > $@.new
	mv $@.new $@

$(UNITS)/compare.rst: $(UNITS)/release/census.txt $(UNITS)/current/census.txt scripts/unit_compare.py
	python3 scripts/unit_compare.py --commit $(UNIT_RELEASE) \
		--before $(UNIT_RELEASE_NAME)=$(UNITS)/release/census.txt \
		--after $(UNIT_CURRENT_NAME)=$(UNITS)/current/census.txt > $@.new
	mv $@.new $@
