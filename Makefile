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
include scripts/antenna.mk

.PHONY: all test model-test function-check early-check layout-check equivalence-check

# Both levels from the sources to GDS, with the partition's views and the whole die's merged GDS
all: synth hacc-final

# CONTINUOUS INTEGRATION
# The README's test command: what every landing must pass.
test: model-test function-check sim-counters sim-request-reset synth layout-check equivalence-check early-check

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
# the sign-off outputs: scan shift through every chain, the four-state reset check, the slave's request
# at a core reset on the final netlists, channels and
# utilization, flat timing and the clock trees across the levels, the power ratios, the placed cells by
# class, the static IR of both levels at 1.25 times full load, the reach of the spare groups and the
# proofs of the mutants that no port, macro access or register shows. own-checks-fails runs each of
# those checks on its bad inputs, where each must fail, and the vectors bench run on its copy of the
# expected beats with one word changed.
.PHONY: signoff own-checks own-checks-fails

# SIGNOFF_FLAGS=--release holds both runs to the release bars.
SIGNOFF_FLAGS ?=
signoff: synth hacc-final
	signoff run signoff/hacc_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	signoff run signoff/hacc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory own-checks

# The checks read the netlists and DEF that sign-off read
OWN_INPUTS := SCAN_NETLIST_hacc=build/signoff/hacc/layout/final.v \
	SCAN_NETLIST_hacc_partition=build/signoff/hacc_partition/layout/final.v CHANNEL_DEF=build/hacc/final.def

own-checks:
	$(MAKE) --no-print-directory check-scan-hacc $(OWN_INPUTS)
	$(MAKE) --no-print-directory sim-reset sim-request-reset-netlist check-channels $(OWN_INPUTS)
	$(MAKE) --no-print-directory check-flat-timing check-clock-tree check-power $(OWN_INPUTS)
	$(MAKE) --no-print-directory placed-cells ir-budget check-spares prove-mutants $(OWN_INPUTS)

own-checks-fails:
	$(MAKE) --no-print-directory check-scan-fails $(OWN_INPUTS)
	$(MAKE) --no-print-directory sim-reset-fails sim-vectors-fails sim-counters-fails \
	  check-channels-fails check-flat-timing-fails check-clock-tree-fails check-power-fails placed-cells-fails \
	  ir-budget-fails check-spares-fails prove-mutants-fails $(OWN_INPUTS)
