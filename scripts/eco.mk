# ECO REHEARSAL: ONE SPARE CLOCK GATE TURNED ON BY METAL ONLY
# The rehearsal takes the routed, filled top that build/hacc holds, moves one spare gate's GATE from
# its tielo to its tiehi, routes the two changed nets on Metal2 and Metal3 by splicing, and writes its
# own DEF, GDS and netlist into build/eco_rehearsal. Nothing in all, test or signoff reaches these
# targets. Release 1.2's change on release 1.1's top is rebuilt from commit 57fc16f.
ECO_CLOCK ?= clk
# Empty: the rule in flow/eco/spare_gate.tcl picks the gate
ECO_GATE ?=
ECO_THREADS ?= 4
ECO_OUT := $(BUILD_DIR)/eco_rehearsal
ECO_DIR := $(ECO_OUT)/eco
ECO_ROUTE_DIR := $(ECO_OUT)/route
ECO_VARIANT := eco_rehearsal
ECO_BASE_RESULTS := $(BUILD_DIR)/hacc/flow/results/ihp-sg13g2/hacc/base
ECO_BASE_DB := $(ECO_BASE_RESULTS)/6_1_fill.odb
ECO_BASE_DEF := $(BUILD_DIR)/hacc/final.def
ECO_RESULTS := $(BUILD_DIR)/hacc/flow/results/ihp-sg13g2/hacc/$(ECO_VARIANT)
eco_flow_make = $(subst NUM_CORES=$(FLOW_THREADS_hacc),NUM_CORES=$(ECO_THREADS),$(subst \
	FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(call flow_make,hacc)))

.PHONY: eco-rehearsal eco-rehearsal-change eco-rehearsal-route eco-rehearsal-fails eco-base-present

# The rehearsal reads the top as it stands and never builds it.
eco-base-present:
	@for file in $(ECO_BASE_DB) $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_BASE_DEF); do \
	  test -f $$file || { echo "FAIL eco rehearsal: missing $$file (make hacc-final first)"; exit 1; }; \
	done

# GATE-LEVEL CHANGE
ECO_CHANGE_INPUTS = $(ECO_BASE_DB) $(PROJECT_ROOT)/flow/eco/spare_gate.tcl $(PROJECT_ROOT)/flow/eco/eco_common.tcl
ECO_CHANGE_OUTPUTS = $(addprefix $(ECO_DIR)/,patched.odb patched.def patched.v changes.tsv gate.txt regions.tsv)
ECO_CHANGE_STAMP = $(ECO_DIR)/change.$(ECO_CLOCK).$(or $(ECO_GATE),rule).sha256

eco-rehearsal-change: eco-base-present
	mkdir -p $(ECO_DIR)
	$(if $(call content_changed,$(ECO_CHANGE_STAMP),$(ECO_CHANGE_INPUTS),$(ECO_CHANGE_OUTPUTS)),\
	  rm -f $(ECO_DIR)/change.*.sha256 && \
	  $(eco_flow_make) RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/spare_gate.tcl RUN_LOG_NAME_STEM=spare_gate run \
	    HACC_ECO_BASE=$(ECO_BASE_DB) HACC_ECO_OUT=$(ECO_DIR) ECO_CLOCK=$(ECO_CLOCK) ECO_GATE=$(ECO_GATE) && \
	  $(call content_stamp,$(ECO_CHANGE_STAMP),$(ECO_CHANGE_INPUTS)),\
	  echo "eco-rehearsal-change: inputs unchanged, kept")
	cat $(ECO_DIR)/changes.tsv

# ROUTING BY SPLICING
# A scratch session from the patched DEF, with every other net held as special wiring, routes the
# changed nets on Metal2 and Metal3. Their wiring is spliced into the patched DEF and rebuilt in the
# patched database; the check compares the result with the base net by net and layer by layer.
ECO_LEFS = $(call flow_setting,hacc,TECH_LEF) $(call flow_setting,hacc,SC_LEF) $(call flow_setting,hacc,ADDITIONAL_LEFS)
ECO_LEF_ENV = TECH_LEF="$(call flow_setting,hacc,TECH_LEF)" SC_LEF="$(call flow_setting,hacc,SC_LEF)" \
	ADDITIONAL_LEFS="$(call flow_setting,hacc,ADDITIONAL_LEFS)"
ECO_ROUTE_INPUTS = $(ECO_CHANGE_OUTPUTS) $(ECO_BASE_DEF) $(addprefix $(PROJECT_ROOT)/flow/eco/,route.tcl final.tcl eco_common.tcl) \
	$(PROJECT_ROOT)/scripts/eco_route.py $(ECO_LEFS)
ECO_ROUTE_OUTPUTS = $(addprefix $(ECO_DIR)/,6_1_fill.odb final.def check.log)

eco-rehearsal-route: eco-rehearsal-change
	$(if $(call content_changed,$(ECO_DIR)/route.sha256,$(ECO_ROUTE_INPUTS),$(ECO_ROUTE_OUTPUTS)),\
	  rm -rf $(ECO_DIR)/route.sha256 $(ECO_ROUTE_DIR) $(ECO_ROUTE_OUTPUTS) && mkdir -p $(ECO_ROUTE_DIR) && \
	  python3 scripts/eco_route.py plan --patched $(ECO_DIR)/patched.def --changes $(ECO_DIR)/changes.tsv \
	    --lef $(ECO_LEFS) --out $(ECO_ROUTE_DIR)/plan.tsv --scratch-def $(ECO_ROUTE_DIR)/scratch.def \
	    > $(ECO_ROUTE_DIR)/plan.log && \
	  $(ECO_LEF_ENV) ECO_SCRATCH_DEF=$(ECO_ROUTE_DIR)/scratch.def ECO_PLAN=$(ECO_ROUTE_DIR)/plan.tsv \
	    ECO_SCRATCH=$(ECO_ROUTE_DIR) DETAILED_ROUTE_ARGS="$(ECO_DETAILED_ROUTE_ARGS)" \
	    $(FLOW_PNR) -threads $(ECO_THREADS) -exit $(PROJECT_ROOT)/flow/eco/route.tcl > $(ECO_ROUTE_DIR)/route.log && \
	  python3 scripts/eco_route.py splice --patched $(ECO_DIR)/patched.def --routed $(ECO_ROUTE_DIR)/routed.def \
	    --plan $(ECO_ROUTE_DIR)/plan.tsv --out $(ECO_ROUTE_DIR)/spliced.def --wiring $(ECO_ROUTE_DIR)/wiring.tsv \
	    > $(ECO_ROUTE_DIR)/splice.log && \
	  $(ECO_LEF_ENV) ECO_PATCHED_DB=$(ECO_DIR)/patched.odb ECO_WIRING=$(ECO_ROUTE_DIR)/wiring.tsv \
	    ECO_PLAN=$(ECO_ROUTE_DIR)/plan.tsv ECO_DIR=$(ECO_DIR) \
	    $(FLOW_PNR) -threads $(ECO_THREADS) -exit $(PROJECT_ROOT)/flow/eco/final.tcl > $(ECO_DIR)/final.log && \
	  python3 scripts/eco_route.py check --base $(ECO_BASE_DEF) --patched $(ECO_DIR)/patched.def \
	    --final $(ECO_DIR)/final.def --spliced $(ECO_ROUTE_DIR)/spliced.def --changes $(ECO_DIR)/changes.tsv \
	    --plan $(ECO_ROUTE_DIR)/plan.tsv --lef $(ECO_LEFS) > $(ECO_DIR)/check.log && \
	  $(call content_stamp,$(ECO_DIR)/route.sha256,$(ECO_ROUTE_INPUTS)),\
	  echo "eco-rehearsal-route: inputs unchanged, kept")
	tail -n 12 $(ECO_DIR)/check.log

# FINAL REPORT AND GDS
# The spliced database goes into a flow variant of its own, whose final report and GDS steps write the
# netlist, DEF and merged GDS as for the base. Sign-off reads the copies in build/eco_rehearsal.
ECO_FINAL_INPUTS = $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(PROJECT_ROOT)/flow/hacc/config.mk \
	$(BUILD_DIR)/hacc/merge/hacc_partition.gds $(BUILD_DIR)/hacc/merge/$(MOTION_SRAM).gds
ECO_FINAL_OUTPUTS = $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.gds)

eco-rehearsal: eco-rehearsal-route
	mkdir -p $(ECO_RESULTS)
	cmp -s $(ECO_DIR)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb || cp $(ECO_DIR)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cmp -s $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc || cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(if $(call content_changed,$(ECO_RESULTS)/6_final.sha256,$(ECO_FINAL_INPUTS),$(ECO_FINAL_OUTPUTS)),\
	  rm -f $(ECO_RESULTS)/6_final.sha256 && $(eco_flow_make) do-6_report do-gds && \
	  $(call content_stamp,$(ECO_RESULTS)/6_final.sha256,$(ECO_FINAL_INPUTS)),\
	  echo "eco-rehearsal: final report and GDS inputs unchanged, kept")
	for kind in def gds v; do \
	  cmp -s $(ECO_RESULTS)/6_final.$$kind $(ECO_OUT)/final.$$kind || cp $(ECO_RESULTS)/6_final.$$kind $(ECO_OUT)/final.$$kind; \
	done
	echo "eco rehearsal: $$(cat $(ECO_DIR)/gate.txt) on its tiehi, layout in $(ECO_OUT)"

# POWER OF ONE SPARE REGION
# The power check's session on the rehearsal's netlist and parasitics, with the activity of the last
# check-power run on the base (the two netlists differ only in the gate's enable). Every spare region
# of both levels is turned on by itself, and the rehearsal's gate must be on its tiehi.
ECO_SIGNOFF := build/signoff/eco_rehearsal_frozen
ECO_CHECKS = $(CHECKS_DIR)/eco_rehearsal
ECO_ACTIVITY = $(CHECKS_DIR)/power/hacc

# region_power SIGNOFF_TOP OUT_DIR: the session on one top's sign-off outputs. The second
# POWER_NETLISTS on the line overrides the power check's, which names the base's top.
define region_power
	mkdir -p $(2); \
	$(call power_env,$(ECO_ACTIVITY),$(1)/parasitics/$(POWER_CORNER).spef,hacc_partition) \
	  POWER_NETLISTS="$(POWER_BLOCK_NETLIST) $(1)/layout/final.v" REGION_ON=$$(cat $(ECO_DIR)/gate.txt) \
	  REGION_POWER_TSV=$(2)/region_power.tsv $(CHECK_STA) -exit scripts/spare_region_power.tcl > $(2)/region_power.log 2>&1; \
	  status=$$?; grep -E '^(POWER|PASS|FAIL)' $(2)/region_power.log | grep -v '^POWER region'; \
	  test $$status -eq 0 && grep -q '^PASS spare region power' $(2)/region_power.log
endef

.PHONY: eco-rehearsal-power
eco-rehearsal-power:
	$(call region_power,$(ECO_SIGNOFF),$(ECO_CHECKS))

# CLOCK ARRIVAL AT THE REGION
# The flat design of both levels with the rehearsal's top, its parasitics and the partition's, one
# session a corner. The flops around the region are those on the same clock within the top's
# spare reach (250 um) of one of its flops, the partitions' flops included.
ECO_REACH_UM := 250
ECO_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# region_arrival CORNER SIGNOFF_TOP OUT_DIR
define region_arrival
	mkdir -p $(3); \
	FLAT_MODE=func FLAT_CORNER=$(1) FLAT_SDC=constraints/hacc.func.sdc FLAT_TOP=hacc \
	  FLAT_TOP_NETLIST=$(2)/layout/final.v FLAT_BLOCK=hacc_partition FLAT_BLOCK_NETLIST=$(FLAT_SIGNOFF_BLOCK)/layout/final.v \
	  FLAT_LIBERTY="$(call flat_liberty,$(1))" FLAT_TOP_SPEF=$(2)/parasitics/$(1).spef \
	  FLAT_BLOCK_SPEF=$(FLAT_SIGNOFF_BLOCK)/parasitics/$(1).spef REGION_GATE=$$(cat $(ECO_DIR)/gate.txt) \
	  REGION_CLOCK=$(ECO_CLOCK) REGION_REACH_UM=$(ECO_REACH_UM) REGION_DEF=$(2)/layout/final.def \
	  REGION_BLOCK_DEF=$(FLAT_SIGNOFF_BLOCK)/layout/final.def \
	  REGION_ARRIVAL_TSV=$(3)/arrival_$(1).tsv $(CHECK_STA) -exit scripts/spare_region_arrival.tcl > $(3)/arrival_$(1).log 2>&1; \
	  status=$$?; grep -E '^(ARRIVAL|PASS|FAIL)' $(3)/arrival_$(1).log; \
	  test $$status -eq 0 && grep -q '^PASS spare region arrival' $(3)/arrival_$(1).log
endef

.PHONY: eco-rehearsal-arrival
eco-rehearsal-arrival:
	$(foreach corner,$(ECO_CORNERS),$(call region_arrival,$(corner),$(ECO_SIGNOFF),$(ECO_CHECKS))$(newline))

# BAD INPUTS
# The change on its own result, where the gate is already on its tiehi; each route check on its fault
# (scripts/eco_route_fails.sh); then the power and arrival sessions on the base's sign-off outputs,
# where the gate is still on its tielo. Each must stop with its reason.
ECO_BASE_SIGNOFF := build/signoff/hacc
.PHONY: eco-rehearsal-fails
eco-rehearsal-fails:
	mkdir -p $(ECO_OUT)/change_bad
	! $(eco_flow_make) RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco/spare_gate.tcl RUN_LOG_NAME_STEM=spare_gate_bad run \
	  HACC_ECO_BASE=$(ECO_DIR)/6_1_fill.odb HACC_ECO_OUT=$(ECO_OUT)/change_bad ECO_CLOCK=$(ECO_CLOCK) \
	  ECO_GATE=$$(cat $(ECO_DIR)/gate.txt) > $(ECO_OUT)/change_bad/change.log 2>&1
	grep 'ECO FAIL: spare_gate_[0-9]*/GATE is not on its tielo.s net' $(ECO_OUT)/change_bad/change.log
	ROUTER=$(FLOW_PNR) THREADS=$(ECO_THREADS) LEFS="$(ECO_LEFS)" ECO_DIR=$(ECO_DIR) ROUTE_DIR=$(ECO_ROUTE_DIR) \
	  BASE_DEF=$(ECO_BASE_DEF) BAD_DIR=$(ECO_OUT)/route_bad scripts/eco_route_fails.sh
	! ( $(call region_power,$(ECO_BASE_SIGNOFF),$(ECO_CHECKS)_bad) )
	grep '^FAIL power: spare_gate_[0-9]* has GATE on its tielo, not on its tiehi' $(ECO_CHECKS)_bad/region_power.log
	! ( $(call region_arrival,slow_1p08V_125C,$(ECO_BASE_SIGNOFF),$(ECO_CHECKS)_bad) )
	grep '^FAIL spare region arrival: spare_gate_[0-9]* has GATE on its tielo, not on its tiehi' \
	  $(ECO_CHECKS)_bad/arrival_slow_1p08V_125C.log
	@echo "PASS the rehearsal's checks failed on each bad input"
