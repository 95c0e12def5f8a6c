# Size, static IR and coverage of the sign-off outputs against the plan, each seen to fail on a bad input.

PLAN_DIR ?= build/checks/plan
PLAN_SIGNOFF_TOP ?= build/signoff/hacc
PLAN_SIGNOFF_BLOCK ?= build/signoff/hacc_partition
PLAN_TOP_RUN ?= top-strip
PLAN_BLOCK_RUN ?= part-nwell

.PHONY: placed-cells placed-cells-fails ir-budget ir-budget-fails coverage-table

# PLACED CELLS BY CLASS
# Spare cells that a metal-only change connected are a class of their own, and the spares left are counted.
# Spare clock gates and their ties are a class of spares, and a gate whose GATE is on its tiehi is in use.
PLAN_TOP_DEF ?= build/hacc/final.def
placed-cells:
	mkdir -p $(PLAN_DIR)
	python3 scripts/placed_cells.py --partition build/hacc_partition/final.def --top $(PLAN_TOP_DEF) \
	  --rst $(PLAN_DIR)/placed_cells.rst

# A partition with a buffer that no flow step names, and one with a spare gate's GATE on a logic cell
placed-cells-fails:
	mkdir -p $(PLAN_DIR)
	! python3 scripts/placed_cells.py --partition tests/cases/placed_cells_bad/hacc_partition.def \
	  --top $(PLAN_TOP_DEF) > $(PLAN_DIR)/placed_cells_bad.log 2>&1
	grep 'no class for spare_buffer_0' $(PLAN_DIR)/placed_cells_bad.log
	! python3 scripts/placed_cells.py --partition tests/cases/placed_cells_bad/spare_gate.def \
	  --top $(PLAN_TOP_DEF) > $(PLAN_DIR)/placed_cells_gate_bad.log 2>&1
	grep 'spare_gate_01 has GATE on _04100_, driven by _16406_/Y' $(PLAN_DIR)/placed_cells_gate_bad.log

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

# SPARE GROUPS
# Worst Manhattan distance from a placed logic cell to a spare group, against the plan's reach. After a
# metal-only change the cells it connected count as logic, and their groups serve with the cells left.
# Spare clock gates and their ties are neither groups nor logic until a change puts a gate in use.
SPARE_REACH_hacc_partition = 150
SPARE_REACH_hacc = 250
SPARE_DEF_hacc_partition ?= build/hacc_partition/final.def
SPARE_DEF_hacc ?= $(PLAN_TOP_DEF)
STDCELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
.PHONY: check-spares check-spares-fails spare-pictures
check-spares:
	mkdir -p $(PLAN_DIR)
	$(foreach level,hacc_partition hacc,python3 scripts/spare_reach.py --def $(SPARE_DEF_$(level)) \
	  --lef $(STDCELL_LEF) --limit $(SPARE_REACH_$(level)) --report $(PLAN_DIR)/spare_reach_$(level).txt \
	  > $(PLAN_DIR)/spare_reach_$(level).log || { tail -1 $(PLAN_DIR)/spare_reach_$(level).log; exit 1; };)
	tail -qn 1 $(PLAN_DIR)/spare_reach_hacc_partition.txt $(PLAN_DIR)/spare_reach_hacc.txt
	grep -H -e '^spares_used' -e '^spare_gates' -e 'cells left' $(PLAN_DIR)/spare_reach_hacc_partition.txt \
	  $(PLAN_DIR)/spare_reach_hacc.txt

# The partition without the group that serves the most cells, and a partition whose spare gate has its
# GATE on a logic cell
check-spares-fails:
	mkdir -p $(PLAN_DIR)
	python3 scripts/spare_reach.py --def build/hacc_partition/final.def --lef $(STDCELL_LEF) \
	  --limit $(SPARE_REACH_hacc_partition) > $(PLAN_DIR)/spare_reach_full.txt
	group=$$(awk '$$1 == "group" { print $$7, $$2 }' $(PLAN_DIR)/spare_reach_full.txt | sort -n | tail -1 | cut -d' ' -f2) && \
	  python3 scripts/def_without.py --def build/hacc_partition/final.def --pattern "spare_$$(printf %02d $$group)_" \
	    --out $(PLAN_DIR)/spare_bad.def
	! python3 scripts/spare_reach.py --def $(PLAN_DIR)/spare_bad.def --lef $(STDCELL_LEF) \
	  --limit $(SPARE_REACH_hacc_partition) > $(PLAN_DIR)/spare_bad.log
	grep 'spare reach FAIL' $(PLAN_DIR)/spare_bad.log
	! python3 scripts/spare_reach.py --def tests/cases/placed_cells_bad/spare_gate.def --lef $(STDCELL_LEF) \
	  --limit $(SPARE_REACH_hacc_partition) > $(PLAN_DIR)/spare_gate_bad.log 2>&1
	grep 'spare_gate_01 has GATE on _04100_, driven by _16406_/Y' $(PLAN_DIR)/spare_gate_bad.log

# Pictures of each level's groups and their reach, for the run records
PLAN_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
spare-pictures:
	python3 scripts/spare_plot.py --def build/hacc_partition/final.def --reach $(SPARE_REACH_hacc_partition) \
	  --lef $(STDCELL_LEF) $(PLAN_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef --scale 2.0 \
	  --out runs/hacc_partition_spares.png
	python3 scripts/spare_plot.py --def build/hacc/final.def --reach $(SPARE_REACH_hacc) \
	  --lef $(STDCELL_LEF) $(PLAN_SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  $(PLAN_SRAM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef build/hacc_partition/views/hacc_partition.lef \
	  --scale 6.0 --out runs/hacc_spares.png

# SAME LAYOUT FROM THE SAME COMMIT
# The final DEF and GDS of both levels against those of another build of the same commit, given as
# SAME_LAYOUT_OTHER (that build folder): the DEF byte for byte, the GDS record by record without the
# dates that a stream stamps on its library and each structure. The twin compares a GDS with one
# coordinate byte changed, and one cut short, where each must fail.
SAME_LAYOUT_OTHER ?=
SAME_LAYOUT_LEVELS = hacc_partition hacc
.PHONY: check-same-layout check-same-layout-fails
check-same-layout:
	@test -n "$(SAME_LAYOUT_OTHER)" || { echo "check-same-layout: set SAME_LAYOUT_OTHER to the other build folder"; exit 2; }
	@$(foreach level,$(SAME_LAYOUT_LEVELS),\
	  cmp build/$(level)/final.def $(SAME_LAYOUT_OTHER)/$(level)/final.def && echo "SAME $(level) final.def" && \
	  printf '%s ' $(level) && python3 scripts/gds_same.py build/$(level)/final.gds $(SAME_LAYOUT_OTHER)/$(level)/final.gds &&) true

check-same-layout-fails:
	mkdir -p $(PLAN_DIR)
	python3 -c 'import sys; b = bytearray(open(sys.argv[1], "rb").read()); b[len(b) // 2] ^= 1; open(sys.argv[2], "wb").write(b)' \
	  build/hacc_partition/final.gds $(PLAN_DIR)/same_layout_changed.gds
	head -c $$(( $$(stat -c %s build/hacc_partition/final.gds) / 2 )) build/hacc_partition/final.gds > $(PLAN_DIR)/same_layout_cut.gds
	! python3 scripts/gds_same.py build/hacc_partition/final.gds $(PLAN_DIR)/same_layout_changed.gds
	! python3 scripts/gds_same.py build/hacc_partition/final.gds $(PLAN_DIR)/same_layout_cut.gds
	! python3 scripts/gds_same.py build/hacc_partition/final.gds $(PLAN_DIR)/same_layout_missing.gds
