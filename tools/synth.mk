# SYNTHESIS
# An empty SAD_ELEMENTS builds the top at the RTL's default

SAD_ELEMENTS ?=
SAD_ELEMENTS_ALLOWED := 7 9 10 13
SYNTH_LEVELS := hacc_partition hacc
SYNTH_SDC_hacc ?= constraints/hacc.func.sdc
SYNTH_SDC_hacc_partition ?= constraints/hacc_partition.func.sdc

synth_rtl = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))

# gatesyn LEVEL SAD_ELEMENTS OUTPUT_FOLDER [SOURCES_LIST]
define synth_run
	@mkdir -p $(3)
	@echo "gatesyn tools/synth.tcl $(1) $(or $(2),default) $(3) $(SYNTH_SDC_$(1)) $(4) > $(3)/synth.log"
	@start=$$(date +%s%N); \
	if gatesyn tools/synth.tcl $(1) $(or $(2),default) $(3) $(SYNTH_SDC_$(1)) $(4) > $(3)/synth.log 2>&1; then \
	  echo "synthesis of $(1) $(or $(2),default) took $$(( ($$(date +%s%N) - start) / 1000000 )) ms" | tee -a $(3)/synth.log; \
	  grep -h "FLOW-040" $(3)/synth.log; \
	else \
	  grep -v "SV-265" $(3)/synth.log | tail -20; exit 1; \
	fi
endef

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) cell-counts $(addprefix equivalence-,$(SYNTH_LEVELS)) \
	$(addprefix eqcheck-,$(SYNTH_LEVELS))

synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: build/%/synth.v

build/%/sources.f: designs/%.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

build/hacc_partition/synth.v: tools/synth.tcl build/hacc_partition/sources.f $(SYNTH_SDC_hacc_partition) $(call synth_rtl,hacc_partition)
	$(call synth_run,hacc_partition,,build/hacc_partition)

build/hacc/synth.v: tools/synth.tcl build/hacc/sources.f $(SYNTH_SDC_hacc) $(call synth_rtl,hacc) build/hacc/sad_elements.txt
	$(call synth_run,hacc,$(SAD_ELEMENTS),build/hacc)

# Changes only when SAD_ELEMENTS does, so that a new value rebuilds the top
build/hacc/sad_elements.txt: .synth-always
	@mkdir -p $(@D)
	@echo '$(or $(SAD_ELEMENTS),default)' | cmp -s - $@ || echo '$(or $(SAD_ELEMENTS),default)' > $@

.PHONY: .synth-always

# CELL COUNTS
# The partition has no SAD_ELEMENTS, so it is built once.

build/hacc/sad%/synth.v: tools/synth.tcl build/hacc/sources.f $(SYNTH_SDC_hacc) $(call synth_rtl,hacc)
	$(call synth_run,hacc,$*,build/hacc/sad$*)

cell-counts: build/cell_counts.csv

build/cell_counts.csv: tools/cell_counts.py build/hacc_partition/synth.v $(foreach n,$(SAD_ELEMENTS_ALLOWED),build/hacc/sad$(n)/synth.v)
	python3 tools/cell_counts.py --partition build/hacc_partition/synth.v \
	  $(foreach n,$(SAD_ELEMENTS_ALLOWED),--top $(n)=build/hacc/sad$(n)/synth.v) -o $@
	cat $@

# EQUIVALENCE
# NETLIST names another netlist, such as the last one of the layout flow. STAGES= gives no hints.
# SCAN=1 once the chains are stitched.

# equivalence-LEVEL is the name that files outside tools/ use; eqcheck-LEVEL stays as its alias.
$(addprefix equivalence-,$(SYNTH_LEVELS)): equivalence-%: $(if $(NETLIST),,build/%/synth.v)
	SAD_ELEMENTS=$(SAD_ELEMENTS) SCAN=$(or $(SCAN),0) \
	  tools/eqcheck.sh $* $(or $(NETLIST),build/$*/synth.v) $(if $(filter undefined,$(origin STAGES)),build/$*/stages,$(STAGES))

$(addprefix eqcheck-,$(SYNTH_LEVELS)): eqcheck-%: equivalence-%
