# Cumbrae-HACC: synthesis, layout, the project's own checks and sign-off.

.DEFAULT_GOAL := all
SIGNOFF_CORES ?= 8
LEVELS := hacc_partition hacc

include tools/synth.mk
include tools/flow.mk
include tools/sim.mk
include tools/checks.mk
include tools/handoff.mk
include scripts/plan.mk
include scripts/proofs.mk
include scripts/eco.mk

.PHONY: all test model-test function-check eco-function-check early-check layout-check equivalence-check

# Both levels from the sources to GDS, with the partition's views and the whole die's merged GDS
all: synth hacc-final

# CONTINUOUS INTEGRATION
# The README's test command: what every landing must pass.
test: model-test function-check eco-function-check sim-counters synth layout-check equivalence-check early-check

# The model's own cases; discovering no test is a failure
model-test:
	mkdir -p build
	python3 -m unittest discover -s model -v 2>&1 | tee build/model-test.log | tail -3
	grep -Eq '^Ran [1-9][0-9]* tests?' build/model-test.log
	grep -q '^OK' build/model-test.log

# Bench, design description, coverage and mutants of each level from the sources alone
function-check:
	signoff run signoff/hacc_partition.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/hacc_partition.function
	signoff run signoff/hacc.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/hacc.function

# Release 1.2: the patched model's cases, and the lock, bench, coverage and mutants of the patched top
eco-function-check: eco-sources eco-model-test
	signoff run signoff/hacc_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/hacc_eco.function

# Partition through global placement with its stage check, then the floorplan and scan check,
# each seen to fail on a bad input
layout-check: hacc_partition-place check-floorplan-hacc_partition check-floorplan-fails check-stage-fails

# The last netlist of that flow against the RTL
equivalence-check: hacc_partition-netlist
	$(MAKE) --no-print-directory equivalence-hacc_partition NETLIST=build/hacc_partition/placed.v SCAN=1 STAGES=

# Constraints and taps of each level: the partition on its placed database, the top on its netlist
early-check: hacc_partition-place
	signoff run signoff/hacc_partition.toml -j $(SIGNOFF_CORES) --early build/hacc_partition/placed.def
	signoff run signoff/hacc.toml -j $(SIGNOFF_CORES) --early build/hacc/synth.v

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, then the project's own checks on
# the sign-off outputs: scan shift through every chain, the four-state reset check, channels and
# utilization, flat timing and the clock trees across the levels, the power ratios, the placed cells by
# class, the static IR of both levels at 1.25 times full load, the reach of the spare groups and the
# proofs of the mutants that no port, macro access or register shows. own-checks-fails runs each of
# those checks on its bad inputs, where each must fail, and the vectors bench run on its copy of the
# expected beats with one word changed.
.PHONY: signoff own-checks own-checks-eco own-checks-fails own-checks-eco-fails

# SIGNOFF_FLAGS=--release holds both runs to the release bars.
SIGNOFF_FLAGS ?=
signoff: synth hacc-final eco-synth eco-final
	signoff run signoff/hacc_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/hacc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/hacc_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks-eco

# OWN_TOP names the top whose outputs the checks read: hacc (release 1.1) or hacc_eco (release 1.2, the
# metal-only change on 1.1's layout, make own-checks-eco). The partition is the same in both. Release
# 1.2's results go to build/checks/hacc_eco, and its reset check runs on its final netlists, where the
# change's registers are spare flops.
OWN_TOP ?= hacc
OWN_SIGNOFF = build/signoff/$(OWN_TOP)
OWN_CHECKS = $(if $(filter hacc,$(OWN_TOP)),build/checks,build/checks/$(OWN_TOP))
OWN_INPUTS = CHECKS_DIR=$(OWN_CHECKS) PLAN_DIR=$(OWN_CHECKS)/plan PROOF_DIR=$(OWN_CHECKS)/mutant_proofs \
	FLAT_SIGNOFF_TOP=$(OWN_SIGNOFF) POWER_SIGNOFF_TOP=$(OWN_SIGNOFF) POWER_DESIGN=$(OWN_TOP) \
	PLAN_SIGNOFF_TOP=$(OWN_SIGNOFF) PLAN_TOP_DEF=build/$(OWN_TOP)/final.def CHANNEL_DEF=build/$(OWN_TOP)/final.def \
	SCAN_NETLIST_hacc=$(OWN_SIGNOFF)/layout/final.v SCAN_DESIGN_hacc=designs/$(OWN_TOP).json \
	SCAN_NETLIST_hacc_partition=build/signoff/hacc_partition/layout/final.v \
	RESET_ECO_NETLIST=$(OWN_SIGNOFF)/layout/final.v RESET_ECO_LOG_DIR=$(OWN_CHECKS)/reset
OWN_RESET_hacc := sim-reset
OWN_RESET_hacc_eco := sim-reset-eco

own-checks:
	@test -n "$(OWN_RESET_$(OWN_TOP))" || { echo "own-checks: no top $(OWN_TOP)"; exit 1; }
	$(MAKE) --no-print-directory check-scan-hacc $(OWN_INPUTS)
	$(MAKE) --no-print-directory $(OWN_RESET_$(OWN_TOP)) check-channels $(OWN_INPUTS)
	$(MAKE) --no-print-directory check-flat-timing check-clock-tree check-power $(OWN_INPUTS)
	$(MAKE) --no-print-directory placed-cells ir-budget check-spares prove-mutants $(OWN_INPUTS)

# The mutant proofs above are those of the base configuration. The change's own, where its make include
# defines them, follow, and so does their bad-input twin.
defined_target = $(shell $(MAKE) --no-print-directory -pq no-target 2>/dev/null | grep -q '^$(1):' && echo $(1))
own-checks-eco:
	$(MAKE) --no-print-directory own-checks OWN_TOP=hacc_eco
	$(if $(call defined_target,prove-mutants-eco),$(MAKE) --no-print-directory prove-mutants-eco,\
	  @echo "own-checks-eco: no target prove-mutants-eco, so the base configuration's proofs stand alone")

own-checks-eco-fails:
	$(MAKE) --no-print-directory own-checks-fails OWN_TOP=hacc_eco
	$(if $(call defined_target,prove-mutants-eco-fails),$(MAKE) --no-print-directory prove-mutants-eco-fails,\
	  @echo "own-checks-eco-fails: no target prove-mutants-eco-fails")

own-checks-fails:
	@test -n "$(OWN_RESET_$(OWN_TOP))" || { echo "own-checks-fails: no top $(OWN_TOP)"; exit 1; }
	$(MAKE) --no-print-directory check-scan-fails $(OWN_INPUTS)
	$(MAKE) --no-print-directory $(OWN_RESET_$(OWN_TOP))-fails sim-vectors-fails sim-counters-fails \
	  check-channels-fails check-flat-timing-fails check-clock-tree-fails check-power-fails placed-cells-fails \
	  ir-budget-fails check-spares-fails prove-mutants-fails $(OWN_INPUTS)
