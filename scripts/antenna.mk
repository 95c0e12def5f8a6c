# STRICTER ANTENNA DECK ON THE MERGED GDS
# Sign-off's antenna check reads the technology LEF's rules on the routed database, where a partition's
# abstract states each pin's gate area on one layer only; the kit's antenna deck passes a gate whose
# diode joins the net only through a higher metal. This copy of the kit's deck counts no diode at all,
# so every net is held to the ratio without one. It reads the whole die's GDS (over an hour at the top)
# and is not part of make signoff. The deck is made from the kit's at run time and never committed.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR ?= $(BUILD_DIR)/checks/antenna_strict
# KLayout writes a relative report path under the GDS's folder, so the paths are made absolute.
override ANTENNA_DIR := $(abspath $(ANTENNA_DIR))
ANTENNA_GDS ?= $(BUILD_DIR)/hacc/final.gds
ANTENNA_TOP ?= hacc
ANTENNA_STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: check-antenna-strict check-antenna-strict-fails

# The three edits: no net counts as having a diode, a net with a diode gets no ratio of zero, and the
# deck's script folder is the kit's.
$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	test $$(diff $< $@.tmp | grep -c '^>') -eq 4 || { echo "FAIL antenna (strict deck): the kit's deck did not take the three edits"; exit 2; }
	mv $@.tmp $@

# run_antenna_deck(gds, top cell, report stem)
run_antenna_deck = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(3).lyrdb > $(3).log 2>&1 && python3 $(PROJECT_ROOT)/scripts/antenna_report.py $(3).lyrdb $(3).log

check-antenna-strict: $(ANTENNA_DIR)/strict.drc
	test -f $(ANTENNA_GDS) || { echo "FAIL antenna (strict deck): missing $(ANTENNA_GDS)"; exit 2; }
	$(call run_antenna_deck,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_DIR)/$(ANTENNA_TOP))

# An inverter whose input carries 200 um2 of Metal2 and no diode, and a report whose log ended early
check-antenna-strict-fails: $(ANTENNA_DIR)/strict.drc
	$(or $(PYTHON_EXE),python3) $(PROJECT_ROOT)/scripts/antenna_bad_gds.py $(ANTENNA_STDCELL_GDS) $(ANTENNA_DIR)/antenna_bad.gds
	! ( $(call run_antenna_deck,$(ANTENNA_DIR)/antenna_bad.gds,antenna_bad,$(ANTENNA_DIR)/antenna_bad) ) \
	  > $(ANTENNA_DIR)/antenna_bad.verdict
	cat $(ANTENNA_DIR)/antenna_bad.verdict
	grep -q '^FAIL antenna (strict deck): Ant.b_Metal2 ' $(ANTENNA_DIR)/antenna_bad.verdict
	grep -v 'Executing rule Ant.i' $(ANTENNA_DIR)/antenna_bad.log > $(ANTENNA_DIR)/antenna_cut.log
	! python3 $(PROJECT_ROOT)/scripts/antenna_report.py $(ANTENNA_DIR)/antenna_bad.lyrdb $(ANTENNA_DIR)/antenna_cut.log \
	  > $(ANTENNA_DIR)/antenna_cut.verdict
	grep -q "^ERROR antenna (strict deck): .* does not reach" $(ANTENNA_DIR)/antenna_cut.verdict
	@echo "PASS the stricter antenna check failed on each bad input"
