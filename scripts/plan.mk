# Size, static IR and coverage of the sign-off outputs against the plan, each seen to fail on a bad input.

PLAN_DIR ?= build/checks/plan
PLAN_SIGNOFF_TOP ?= build/signoff/hacc
PLAN_SIGNOFF_BLOCK ?= build/signoff/hacc_partition
PLAN_TOP_RUN ?= top-strip
PLAN_BLOCK_RUN ?= part-nwell

.PHONY: placed-cells placed-cells-fails ir-budget ir-budget-fails coverage-table

# PLACED CELLS BY CLASS
placed-cells:
	mkdir -p $(PLAN_DIR)
	python3 scripts/placed_cells.py --partition build/hacc_partition/final.def --top build/hacc/final.def \
	  --rst $(PLAN_DIR)/placed_cells.rst

# A partition with a buffer that no flow step names
placed-cells-fails:
	mkdir -p $(PLAN_DIR)
	! python3 scripts/placed_cells.py --partition tests/cases/placed_cells_bad/hacc_partition.def \
	  --top build/hacc/final.def > $(PLAN_DIR)/placed_cells_bad.log 2>&1
	grep 'no class for spare_buffer_0' $(PLAN_DIR)/placed_cells_bad.log

# STATIC IR OF BOTH LEVELS AT 1.25 TIMES FULL LOAD
ir-budget:
	python3 scripts/ir_budget.py --top $(PLAN_SIGNOFF_TOP)/ir --partition $(PLAN_SIGNOFF_BLOCK)/ir

# A top voltage file with an unreadable voltage, and a partition without its ir outputs
ir-budget-fails:
	mkdir -p $(PLAN_DIR)
	! python3 scripts/ir_budget.py --top tests/cases/ir_bad --partition $(PLAN_SIGNOFF_BLOCK)/ir \
	  > $(PLAN_DIR)/ir_bad.log 2>&1
	grep 'unparsed line 6 of tests/cases/ir_bad/VSS.voltage.csv' $(PLAN_DIR)/ir_bad.log
	! python3 scripts/ir_budget.py --top $(PLAN_SIGNOFF_TOP)/ir --partition $(PLAN_DIR)/no_ir \
	  > $(PLAN_DIR)/ir_missing.log 2>&1
	grep 'No such file' $(PLAN_DIR)/ir_missing.log

# COVERAGE TABLE OF THE VERIFICATION PLAN
coverage-table:
	python3 scripts/coverage_table.py --level hacc=$(PLAN_SIGNOFF_TOP)=$(PLAN_TOP_RUN) \
	  --level hacc_partition=$(PLAN_SIGNOFF_BLOCK)=$(PLAN_BLOCK_RUN) -o doc/coverage_table.inc
