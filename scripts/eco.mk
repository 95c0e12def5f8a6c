# RELEASE 1.2: A METAL-ONLY FUNCTIONAL CHANGE ON RELEASE 1.1
# The RTL, model and bench of release 1.1 stay as they are; the change is a set of patches in eco/
# that are applied to a copy under build/eco/src. designs/hacc_eco.json and signoff/hacc_eco.toml
# read that copy.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(wildcard rtl/*.sv tb/*.sv model/*.py)

.PHONY: eco-sources eco-synth eco-model-test

eco-sources: $(ECO_SRC)/.applied $(ECO_SRC)/sources.f

# A patch that does not apply cleanly (offset or fuzz included) stops the copy.
$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_BASE_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for p in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch < $$p > $(ECO_SRC)/patch.log 2>&1 || { cat $(ECO_SRC)/patch.log; exit 1; }; \
	  ! grep -Ei 'offset|fuzz|hunk.*failed' $(ECO_SRC)/patch.log || { echo "$$p does not apply cleanly"; exit 1; }; \
	done
	touch $@

$(ECO_SRC)/sources.f: designs/hacc_eco.json $(ECO_SRC)/.applied
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

eco-synth: build/hacc_eco/synth.v

# The patched model's own cases. The vector case compares the committed vectors in tests/cases, which the
# copy reaches through a link. Discovering no test is a failure.
eco-model-test: eco-sources
	ln -sfn $(CURDIR)/tests $(ECO_SRC)/tests
	python3 -m unittest discover -s $(ECO_SRC)/model -v 2>&1 | tee $(ECO_SRC)/model-test.log | tail -3
	grep -Eq '^Ran [1-9][0-9]* tests?' $(ECO_SRC)/model-test.log
	grep -q '^OK' $(ECO_SRC)/model-test.log

# GATE-LEVEL CHANGE
# The ECO script opens the routed, filled top of release 1.1, takes spare cells by name and place and
# connects them; the wiring is still the base's. Its change list (changes.tsv) names every net whose
# pins changed.
ECO_DIR := $(BUILD_DIR)/hacc_eco/eco
ECO_BASE_DB := $(BUILD_DIR)/hacc/flow/results/ihp-sg13g2/hacc/base/6_1_fill.odb
ECO_CHANGE_INPUTS := $(ECO_BASE_DB) $(PROJECT_ROOT)/flow/eco/change.tcl
ECO_CHANGE_OUTPUTS := $(addprefix $(ECO_DIR)/,patched.odb patched.def patched.v changes.tsv)

.PHONY: eco-change

eco-change: hacc-final
	mkdir -p $(ECO_DIR)
	$(if $(call content_changed,$(ECO_DIR)/change.sha256,$(ECO_CHANGE_INPUTS),$(ECO_CHANGE_OUTPUTS)),\
	  rm -f $(ECO_DIR)/change.sha256 && \
	  $(call flow_run,hacc,$(PROJECT_ROOT)/flow/eco/change.tcl) HACC_ECO_BASE=$(ECO_BASE_DB) HACC_ECO_OUT=$(ECO_DIR) && \
	  $(call content_stamp,$(ECO_DIR)/change.sha256,$(ECO_CHANGE_INPUTS)),\
	  echo "eco-change: inputs unchanged, kept")
