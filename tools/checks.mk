# Project checks that sign-off does not make: scan shift, reset, channels, power ratios and flat timing.
# Each has a target that shows it failing on a bad input.

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_STA ?= sta -no_init -no_splash -threads $(CHECK_THREADS)
export CHECK_SIM_THREADS := $(CHECK_THREADS)

PDK_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_DIR := /opt/orfs/flow/platforms/ihp-sg13g2/lib
SRAM_LIB_DIR := $(PDK_LIB)/sg13g2_sram/lib

.PHONY: check-scan-hacc_partition check-scan-hacc check-scan-fails sim-reset-fails check-channels \
	check-channels-fails check-power check-power-fails check-flat-timing check-flat-timing-fails \
	check-clock-tree check-clock-tree-fails sim-vectors-fails sim-counters sim-counters-fails

# SCAN SHIFT
# scan_check NETLISTS TOP FOLDER [DESIGN]: trace the chains, then shift the pattern through them. An open
# chain is still shifted, so that both steps report it.
define scan_check
	@mkdir -p $(3)
	@rm -f $(3)/scan_flush_tb.sv
	status=0; \
	python3 scripts/scan_chains.py $(1) --top $(2) --design $(or $(4),designs/$(2).json) \
	  --bench $(3)/scan_flush_tb.sv --json $(3)/chains.json || status=1; \
	test -f $(3)/scan_flush_tb.sv && python3 tools/check_sim.py scan $(addprefix --netlist ,$(1)) \
	  --bench $(3)/scan_flush_tb.sv --log $(3)/sim.log || status=1; \
	exit $$status
endef

SCAN_NETLIST_hacc_partition ?= build/hacc_partition/placed.v
SCAN_NETLIST_hacc ?= build/hacc/placed.v
SCAN_DESIGN_hacc ?= designs/hacc.json

check-scan-hacc_partition:
	$(call scan_check,$(SCAN_NETLIST_hacc_partition),hacc_partition,$(CHECKS_DIR)/scan/hacc_partition)

check-scan-hacc:
	$(call scan_check,$(SCAN_NETLIST_hacc) $(SCAN_NETLIST_hacc_partition),hacc,$(CHECKS_DIR)/scan/hacc,$(SCAN_DESIGN_hacc))

# One link of the first chain broken at its middle flop: with its scan enable tied low the trace passes
# and the shift fails; with its scan input tied low both fail.
check-scan-fails:
	@for pin in SCE SCD; do \
	  python3 tests/cases/scan_break/break_link.py $(SCAN_NETLIST_hacc_partition) --top hacc_partition \
	    --pin $$pin -o $(CHECKS_DIR)/scan_bad/$$pin/hacc_partition.v || exit 1; \
	  if $(MAKE) --no-print-directory check-scan-hacc_partition CHECKS_DIR=$(CHECKS_DIR)/scan_bad/$$pin \
	      SCAN_NETLIST_hacc_partition=$(CHECKS_DIR)/scan_bad/$$pin/hacc_partition.v; then \
	    echo "FAIL the scan check passed a chain with $$pin of one flop tied low"; exit 1; \
	  fi; \
	done
	@echo "PASS the scan check failed on both broken links"

# RESET
# The interrupt register without its reset must leave irq unknown while the resets are applied.
sim-reset-fails:
	mkdir -p $(CHECKS_DIR)/reset_bad
	sed "s/irq <= 1'b0;/irq <= irq;/" rtl/hacc_ahb_slave.sv > $(CHECKS_DIR)/reset_bad/hacc_ahb_slave.sv
	! cmp -s rtl/hacc_ahb_slave.sv $(CHECKS_DIR)/reset_bad/hacc_ahb_slave.sv
	! python3 tools/sim.py hacc --seed $(SIM_SEED) --log-dir $(CHECKS_DIR)/reset_bad \
	  --bench $(RESET_BENCH_TOP) $(RESET_BENCH_FILE) --netlist hacc_ahb_slave=$(CHECKS_DIR)/reset_bad/hacc_ahb_slave.sv
	grep -m3 'RESET ERROR' $(CHECKS_DIR)/reset_bad/default.log

# DIRECTED VECTORS
# The model's expected output beats with one word changed: the vectors run must stop at that word.
VECTORS_BAD := tests/cases/vectors_bad/hacc_directed_expected.hex
VECTORS_BAD_LOG := $(CHECKS_DIR)/vectors_bad/test=vectors,vectors_expected=$(subst /,_,$(VECTORS_BAD)).log
sim-vectors-fails:
	mkdir -p $(CHECKS_DIR)/vectors_bad
	! python3 tools/sim.py hacc --seed $(SIM_SEED) --threads $(CHECK_THREADS) --log-dir $(CHECKS_DIR)/vectors_bad \
	  --run "+test=vectors +vectors_expected=$(VECTORS_BAD)"
	grep 'BENCH FAIL: first difference .*output beat 6000 from edge [0-9]*, lane 7:' $(VECTORS_BAD_LOG)
	@echo "PASS the vectors run failed at the changed word"

# EVENT COUNTERS
# The core registers alone: every counter driven to its ceiling and cleared on an increment edge. The
# bad copies drop the saturation and let an increment win over its clear.
COUNTERS_BENCH := hacc_counters_tb tb/hacc_counters_tb.sv
sim-counters:
	mkdir -p $(CHECKS_DIR)/counters
	python3 tools/sim.py hacc --seed $(SIM_SEED) --threads 1 --log-dir $(CHECKS_DIR)/counters --bench $(COUNTERS_BENCH)

sim-counters-fails:
	mkdir -p $(CHECKS_DIR)/counters_wrap $(CHECKS_DIR)/counters_clear
	sed "s/counter_event\[i\] & (counter\[i\] != 16'hffff)/counter_event[i]/" rtl/hacc_regs.sv \
	  > $(CHECKS_DIR)/counters_wrap/hacc_regs.sv
	sed "s/end else if (counter_clear\[i\]) begin/end else if (counter_clear[i] \& ~counter_event[i]) begin/" \
	  rtl/hacc_regs.sv > $(CHECKS_DIR)/counters_clear/hacc_regs.sv
	for bad in wrap clear; do \
	  ! cmp -s rtl/hacc_regs.sv $(CHECKS_DIR)/counters_$$bad/hacc_regs.sv || exit 1; \
	  ! python3 tools/sim.py hacc --seed $(SIM_SEED) --threads 1 --log-dir $(CHECKS_DIR)/counters_$$bad \
	    --bench $(COUNTERS_BENCH) --netlist hacc_regs=$(CHECKS_DIR)/counters_$$bad/hacc_regs.sv || exit 1; \
	  grep -m1 'BENCH FAIL counter' $(CHECKS_DIR)/counters_$$bad/default.log || exit 1; \
	done
	@echo "PASS the counter bench failed on both bad copies"

# CHANNELS AND UTILIZATION
# Channel widths are judged on the top's DEF, utilization on each level's placement report.
CHANNEL_DEF ?= build/hacc/placed.def
check-channels:
	python3 scripts/check_floorplan.py --level hacc_partition --def build/hacc_partition/placed.def \
	  --report build/hacc_partition/flow/logs/ihp-sg13g2/hacc_partition/base/3_5_place_dp.log \
	  --config flow/hacc_partition/config.mk
	python3 scripts/check_floorplan.py --level hacc --def $(CHANNEL_DEF) \
	  --report build/hacc/flow/logs/ihp-sg13g2/hacc/base/3_5_place_dp.log --config flow/hacc/config.mk

# The top with its east partition 20.16 um further east
check-channels-fails:
	mkdir -p $(CHECKS_DIR)/channel_bad
	python3 tests/cases/channel_bad/move_partition.py $(CHANNEL_DEF) -o $(CHECKS_DIR)/channel_bad/hacc.def
	! python3 scripts/check_floorplan.py --level hacc --def $(CHECKS_DIR)/channel_bad/hacc.def \
	  --report build/hacc/flow/logs/ihp-sg13g2/hacc/base/3_5_place_dp.log --config flow/hacc/config.mk \
	  > $(CHECKS_DIR)/channel_bad/check.log
	grep 'channel between u_partition2 and u_partition3' $(CHECKS_DIR)/channel_bad/check.log

# POWER RATIOS
# The whole block from the sign-off outputs of both levels: the top's netlist and parasitics, and the
# partition's under each of its instances. POWER_LEVEL=hacc_partition gives an estimate for
# u_partition0 alone, its netlist inside the top's RTL, with the top's own cells and macros left out.
POWER_LEVEL ?= hacc
POWER_SIGNOFF_TOP ?= build/signoff/hacc
POWER_SIGNOFF_BLOCK ?= build/signoff/hacc_partition
# The design description (designs/NAME.json) whose bench gives the activity
POWER_DESIGN ?= hacc
POWER_CORNER := typ_1p20V_25C
POWER_DIR ?= $(CHECKS_DIR)/power/$(POWER_LEVEL)
POWER_WINDOWS = --window workload:full_load_from_ns:full_load_to_ns \
	--window matching:matching_from_ns:matching_to_ns --window idle:idle_from_ns:idle_to_ns
POWER_LIBERTY = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(POWER_CORNER).lib \
	$(foreach m,512x64 256x64 64x64,$(SRAM_LIB_DIR)/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(POWER_CORNER).lib)
POWER_BLOCK_NETLIST = $(POWER_SIGNOFF_BLOCK)/layout/final.v
POWER_BLOCK_SPEF = $(POWER_SIGNOFF_BLOCK)/parasitics/$(POWER_CORNER).spef

POWER_TOP_hacc := hacc
POWER_NETLISTS_hacc = $(POWER_BLOCK_NETLIST) $(POWER_SIGNOFF_TOP)/layout/final.v
POWER_SIM_hacc = hacc=$(POWER_SIGNOFF_TOP)/layout/final.v hacc_partition=$(POWER_BLOCK_NETLIST)
POWER_SPEF_hacc = $(POWER_SIGNOFF_TOP)/parasitics/$(POWER_CORNER).spef
POWER_BLOCK_hacc := hacc_partition
POWER_SCOPE_hacc := hacc_tb/dut
POWER_LABEL_hacc := whole block, both levels routed, typical corner

POWER_TOP_hacc_partition := hacc_partition
POWER_NETLISTS_hacc_partition = $(POWER_BLOCK_NETLIST)
POWER_SIM_hacc_partition = hacc_partition=$(POWER_BLOCK_NETLIST)
POWER_SPEF_hacc_partition = $(POWER_BLOCK_SPEF)
POWER_BLOCK_hacc_partition :=
POWER_SCOPE_hacc_partition := hacc_tb/dut/u_partition0
POWER_LABEL_hacc_partition := estimate: u_partition0 alone, top not included

# power_env SAIF_DIR TOP_SPEF BLOCK: the inputs of a power session
power_env = POWER_LIBERTY="$(POWER_LIBERTY)" POWER_NETLISTS="$(POWER_NETLISTS_$(POWER_LEVEL))" \
	POWER_TOP=$(POWER_TOP_$(POWER_LEVEL)) POWER_SPEF="$(2)" POWER_BLOCK="$(3)" POWER_BLOCK_SPEF="$(POWER_BLOCK_SPEF)" \
	POWER_SDC=constraints/$(POWER_TOP_$(POWER_LEVEL)).func.sdc POWER_SAIF_DIR=$(1)/pins \
	POWER_SAIF_SCOPE=$(POWER_SCOPE_$(POWER_LEVEL)) POWER_LABEL="$(POWER_LABEL_$(POWER_LEVEL))"

# power_run SAIF_DIR TOP_SPEF BLOCK LOG: the ratios from the activity in SAIF_DIR
define power_run
	mkdir -p $(1)/pins; \
	for run in workload:full_load matching:matching idle:idle; do \
	  python3 scripts/saif_pins.py $(1)/$${run%%:*}.saif $(POWER_NETLISTS_$(POWER_LEVEL)) \
	    --top $(POWER_TOP_$(POWER_LEVEL)) --scope $(POWER_SCOPE_$(POWER_LEVEL)) -o $(1)/pins/$${run##*:}.saif || exit 1; \
	done; \
	$(call power_env,$(1),$(2),$(3)) $(CHECK_STA) -exit scripts/power_ratios.tcl > $(4) 2>&1; \
	status=$$?; grep -E '^(POWER|PASS|FAIL)' $(4); \
	test $$status -eq 0 && grep -q '^PASS power idle' $(4) && grep -q '^PASS power matching' $(4)
endef

check-power:
	@test -n "$(POWER_TOP_$(POWER_LEVEL))" || { echo "FAIL power: no level $(POWER_LEVEL)"; exit 1; }
	@for file in $(POWER_NETLISTS_$(POWER_LEVEL)) $(POWER_SPEF_$(POWER_LEVEL)) \
	    $(if $(POWER_BLOCK_$(POWER_LEVEL)),$(POWER_BLOCK_SPEF)); do \
	  test -f $$file || { echo "FAIL power: missing $$file"; exit 1; }; \
	done
	python3 tools/check_sim.py activity $(POWER_DESIGN) $(addprefix --netlist ,$(POWER_SIM_$(POWER_LEVEL))) \
	  $(POWER_WINDOWS) --out $(POWER_DIR)
	$(call power_run,$(POWER_DIR),$(POWER_SPEF_$(POWER_LEVEL)),$(POWER_BLOCK_$(POWER_LEVEL)),$(POWER_DIR)/power.log)

# Power by level and class of cell (clock tree, clock gates, flops, logic, spare, tie and decap cells,
# each SRAM) on the activity of the last check-power run. Every class adds up to the design's total.
power-breakdown:
	@for run in full_load matching idle; do \
	  test -f $(POWER_DIR)/pins/$$run.saif || { echo "FAIL power breakdown: missing $(POWER_DIR)/pins/$$run.saif"; exit 1; }; \
	done
	$(call power_env,$(POWER_DIR),$(POWER_SPEF_$(POWER_LEVEL)),$(POWER_BLOCK_$(POWER_LEVEL))) \
	  POWER_BREAKDOWN_TSV=$(POWER_DIR)/breakdown.tsv POWER_CELLS_TSV=$(POWER_DIR)/cells.tsv $(CHECK_STA) -exit scripts/power_breakdown.tcl \
	  > $(POWER_DIR)/breakdown.log 2>&1; status=$$?; grep -E '^(POWER|PASS|FAIL)' $(POWER_DIR)/breakdown.log; \
	  test $$status -eq 0 && grep -q '^PASS power breakdown' $(POWER_DIR)/breakdown.log
	python3 scripts/power_table.py $(POWER_DIR)/breakdown.tsv > $(POWER_DIR)/breakdown.rst
	cat $(POWER_DIR)/breakdown.rst
	python3 scripts/power_registers.py $(POWER_DIR)/cells.tsv > $(POWER_DIR)/registers.rst
	cat $(POWER_DIR)/registers.rst

# On the activity of the last check-power run: idle taken from the full-load window must fail its ratio,
# and a run without the idle activity or without the top's parasitics must stop at the missing file.
# At the top level, the partitions left without their parasitics must fail as well.
POWER_BAD_DIR = $(CHECKS_DIR)/power_bad/$(POWER_LEVEL)
check-power-fails:
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/busy $(POWER_BAD_DIR)/no_idle $(POWER_BAD_DIR)/all
	cp $(POWER_DIR)/workload.saif $(POWER_DIR)/matching.saif $(POWER_BAD_DIR)/busy/
	cp $(POWER_DIR)/workload.saif $(POWER_BAD_DIR)/busy/idle.saif
	! ( $(call power_run,$(POWER_BAD_DIR)/busy,$(POWER_SPEF_$(POWER_LEVEL)),$(POWER_BLOCK_$(POWER_LEVEL)),$(POWER_BAD_DIR)/busy.log) )
	grep '^FAIL power idle' $(POWER_BAD_DIR)/busy.log
	cp $(POWER_DIR)/workload.saif $(POWER_DIR)/matching.saif $(POWER_BAD_DIR)/no_idle/
	! ( $(call power_run,$(POWER_BAD_DIR)/no_idle,$(POWER_SPEF_$(POWER_LEVEL)),$(POWER_BLOCK_$(POWER_LEVEL)),$(POWER_BAD_DIR)/no_idle.log) ) > $(POWER_BAD_DIR)/no_idle.out
	grep '^FAIL.*idle.saif' $(POWER_BAD_DIR)/no_idle.out
	cp $(POWER_DIR)/workload.saif $(POWER_DIR)/matching.saif $(POWER_DIR)/idle.saif $(POWER_BAD_DIR)/all/
	! ( $(call power_run,$(POWER_BAD_DIR)/all,$(POWER_BAD_DIR)/none.spef,$(POWER_BLOCK_$(POWER_LEVEL)),$(POWER_BAD_DIR)/no_spef.log) )
	grep '^FAIL power: missing .*none.spef' $(POWER_BAD_DIR)/no_spef.log
ifneq ($(POWER_BLOCK_$(POWER_LEVEL)),)
	! ( $(call power_run,$(POWER_BAD_DIR)/all,$(POWER_SPEF_$(POWER_LEVEL)),,$(POWER_BAD_DIR)/no_block_spef.log) )
	grep '^FAIL power: drivers without parasitics' $(POWER_BAD_DIR)/no_block_spef.log
endif
	@echo "PASS the power check failed on each bad input"

# FLAT TIMING
# Both levels' final netlists and parasitics from their sign-off runs, one session a mode and corner,
# as sign-off times them (a session with several corners loaded mixed their parasitics).
FLAT_SIGNOFF_TOP ?= build/signoff/hacc
FLAT_SIGNOFF_BLOCK ?= build/signoff/hacc_partition
FLAT_MODES := func shift
FLAT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The SRAMs' fast view is at -55 C, the cells' at -40 C.
flat_sram_corner = $(if $(filter fast_%,$(1)),fast_1p32V_m55C,$(1))
flat_liberty = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(1).lib \
	$(foreach m,512x64 256x64 64x64,$(SRAM_LIB_DIR)/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(call flat_sram_corner,$(1)).lib)

# flat_run MODE CORNER TOP_FOLDER BLOCK_FOLDER LOG [BLOCK_SPEF]
define flat_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/hacc.$(1).sdc FLAT_TOP=hacc \
	  FLAT_TOP_NETLIST=$(3)/layout/final.v FLAT_BLOCK=hacc_partition FLAT_BLOCK_NETLIST=$(4)/layout/final.v \
	  FLAT_LIBERTY="$(call flat_liberty,$(2))" \
	  FLAT_TOP_SPEF=$(3)/parasitics/$(2).spef FLAT_BLOCK_SPEF=$(if $(6),$(6),$(4)/parasitics/$(2).spef) \
	  $(CHECK_STA) -exit scripts/flat_timing.tcl > $(5) 2>&1; \
	  status=$$?; grep -E '^(FLAT|PASS|FAIL)' $(5); \
	  test $$status -eq 0 && test $$(grep -c '^PASS flat timing' $(5)) -eq 2
endef

# Every mode and corner runs; the target fails after the last if any failed. The worst setup path of
# them all is named last.
# Its slack can differ from the top's sign-off figure on the same path. Port budgets count from the
# register nearest the mean clock arrival, and the flat session counts the partitions' registers into
# that mean, where sign-off sees each partition as its Liberty model and picks a register of the top.
# On run rel12's outputs at slow, that put the start of the rst_n budget 67 ps later (3.287 against
# 3.220 ns) and its recovery slack at +0.026 ns against sign-off's +0.092 ns.
FLAT_LOGS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat/$(mode)_$(corner).log))
check-flat-timing:
	mkdir -p $(CHECKS_DIR)/flat
	@failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  if ( $(call flat_run,$(mode),$(corner),$(FLAT_SIGNOFF_TOP),$(FLAT_SIGNOFF_BLOCK),$(CHECKS_DIR)/flat/$(mode)_$(corner).log) ); \
	  then :; else failed=1; fi;)) \
	  worst=$$(grep -h '^FLAT worst setup' $(FLAT_LOGS) | sort -g -k7,7 | head -1); \
	  test -n "$$worst" || { echo "FAIL flat timing: no worst setup path in the logs"; failed=1; }; \
	  echo "$$worst" | sed 's/^FLAT worst setup /FLAT worst setup of all modes and corners: /'; \
	  test $$failed -eq 0 && echo "PASS flat timing in every mode and corner" || { echo "FAIL flat timing"; exit 1; }

# CLOCK TREES
# Insertion delay and skew of each clock at each level's registers and macros, and the clock-gate
# enables that cross the levels, on the same flat design, one session a mode and corner.
# clock_run MODE CORNER TOP_FOLDER BLOCK_FOLDER LOG [SDC]
define clock_run
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(if $(6),$(6),constraints/hacc.$(1).sdc) FLAT_TOP=hacc \
	  FLAT_TOP_NETLIST=$(3)/layout/final.v FLAT_BLOCK=hacc_partition FLAT_BLOCK_NETLIST=$(4)/layout/final.v \
	  FLAT_LIBERTY="$(call flat_liberty,$(2))" \
	  FLAT_TOP_SPEF=$(3)/parasitics/$(2).spef FLAT_BLOCK_SPEF=$(4)/parasitics/$(2).spef \
	  FLAT_CLOCK_TSV=$(basename $(5)).tsv \
	  $(CHECK_STA) -exit scripts/clock_tree.tcl > $(5) 2>&1; \
	  status=$$?; grep -E '^(CLOCK|PASS|FAIL)' $(5); \
	  test $$status -eq 0 && grep -q '^PASS clock tree' $(5)
endef

check-clock-tree:
	mkdir -p $(CHECKS_DIR)/clock
	@failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  if ( $(call clock_run,$(mode),$(corner),$(FLAT_SIGNOFF_TOP),$(FLAT_SIGNOFF_BLOCK),$(CHECKS_DIR)/clock/$(mode)_$(corner).log) ); \
	  then :; else failed=1; fi;)) \
	  test $$failed -eq 0 && echo "PASS clock trees in every mode and corner" || { echo "FAIL clock trees"; exit 1; }

# Constraints without a clock must fail, and so must the top's netlist and parasitics with one spare
# gate's SCE moved to its tielo's net.
CLOCK_BAD = $(CHECKS_DIR)/clock_bad
CLOCK_BAD_GATE := spare_gate_03
check-clock-tree-fails:
	rm -rf $(CLOCK_BAD) && mkdir -p $(CLOCK_BAD)
	! ( $(call clock_run,func,slow_1p08V_125C,$(FLAT_SIGNOFF_TOP),$(FLAT_SIGNOFF_BLOCK),$(CLOCK_BAD)/no_clock.log,tests/cases/clock_tree_bad/no_clock.sdc) )
	grep '^FAIL clock tree: no clock' $(CLOCK_BAD)/no_clock.log
	python3 tests/cases/clock_tree_bad/tie_sce.py $(FLAT_SIGNOFF_TOP) --gate $(CLOCK_BAD_GATE) \
	  --corner slow_1p08V_125C -o $(CLOCK_BAD)/top
	! ( $(call clock_run,func,slow_1p08V_125C,$(CLOCK_BAD)/top,$(FLAT_SIGNOFF_BLOCK),$(CLOCK_BAD)/tied_sce.log) )
	grep '^FAIL clock tree func slow_1p08V_125C: spare gate $(CLOCK_BAD_GATE) has SCE at 0 with scan_en at 1' \
	  $(CLOCK_BAD)/tied_sce.log
	@echo "PASS the clock tree check failed on each bad input"

# A top folder without its parasitics must fail, and so must a block file that annotates one net only.
check-flat-timing-fails:
	rm -rf $(CHECKS_DIR)/flat_bad && mkdir -p $(CHECKS_DIR)/flat_bad/top/layout
	touch $(CHECKS_DIR)/flat_bad/top/layout/final.v
	! ( $(call flat_run,func,slow_1p08V_125C,$(CHECKS_DIR)/flat_bad/top,$(FLAT_SIGNOFF_BLOCK),$(CHECKS_DIR)/flat_bad/func.log) )
	grep '^FAIL flat timing: missing' $(CHECKS_DIR)/flat_bad/func.log
	awk '{ print } /^\*END/ { exit }' $(FLAT_SIGNOFF_BLOCK)/parasitics/slow_1p08V_125C.spef > $(CHECKS_DIR)/flat_bad/no_nets.spef
	! ( $(call flat_run,func,slow_1p08V_125C,$(FLAT_SIGNOFF_TOP),$(FLAT_SIGNOFF_BLOCK),$(CHECKS_DIR)/flat_bad/no_nets.log,$(CHECKS_DIR)/flat_bad/no_nets.spef) )
	grep '^FAIL flat timing: [0-9]* drivers without parasitics' $(CHECKS_DIR)/flat_bad/no_nets.log
	@echo "PASS the flat timing check failed on each bad input"
