# Hand-off views of both levels for chip integration, from the final database of each level's flow and
# from the layout and parasitics of its sign-off run: make handoff

HANDOFF_RELEASE ?= 1.3
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_SIGNOFF ?= $(BUILD_DIR)/signoff
HANDOFF_THREADS ?= 3
HANDOFF_LEVELS := hacc_partition hacc
HANDOFF_PYTHON ?= python3
handoff_signoff = $(HANDOFF_SIGNOFF)/$(1)
handoff_build = $(BUILD_DIR)/$(1)

# The flow variant whose final database each level hands off. Its DEF must be the one that sign-off
# read (build/LEVEL/final.def), which handoff-database checks.
HANDOFF_VARIANT_hacc_partition ?= $(FLOW_VARIANT)
HANDOFF_VARIANT_hacc ?= $(FLOW_VARIANT)
handoff_final = $(BUILD_DIR)/$(1)/flow/results/ihp-sg13g2/$(1)/$(HANDOFF_VARIANT_$(1))

# View corners and the kit corners of their parasitics
HANDOFF_CORNERS := slow typ fast
kit_corner_slow := slow_1p08V_125C
kit_corner_typ := typ_1p20V_25C
kit_corner_fast := fast_1p32V_m40C

.PHONY: handoff handoff-database handoff-clean check-handoff check-handoff-fails handoff-budgets \
	handoff-pin-table handoff-lef-tables

# FINAL DATABASES
# The final databases and sign-off outputs are plain file prerequisites. A missing one of a base
# variant is made by the level's own flow target; one that exists is never rebuilt from here, and
# one of another variant is never made here.
$(foreach level,$(HANDOFF_LEVELS),$(call handoff_final,$(level))/6_final.odb):
	@test "$(notdir $(@D))" = "$(FLOW_VARIANT)" || { echo "no final database $@: run that variant's flow first"; exit 1; }
	$(MAKE) --no-print-directory $(word 1,$(subst /, ,$(patsubst $(BUILD_DIR)/%,%,$@)))-final

$(HANDOFF_SIGNOFF)/%/layout/final.v:
	@echo "no sign-off layout of $*: run make signoff first"; exit 1

handoff-database: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_final,$(level))/6_final.odb)
	@$(foreach level,$(HANDOFF_LEVELS),cmp -s $(call handoff_final,$(level))/6_final.def $(call handoff_build,$(level))/final.def \
	  || { echo "FAIL $(call handoff_final,$(level))/6_final.def is not the DEF that sign-off read"; exit 1; };)

# TOP VIEWS
# One session a corner on the top's final database, with that corner's sign-off parasitics, and
# constraints without the port drivers and without the flow's own hold margin at the SRAMs, as for the
# partition's views. The flow leaves the test pins free, and the model writer drops the false path
# through the reset bypass (it keeps no exception with -through), so rst_n would reach every core flop
# as in shift. The views hold the functional mode as sign-off times it: scan_en and test_mode at 0. The sessions run in folders of their own under the hand-off.
HANDOFF_WORK = $(HANDOFF_DIR)/work
TOP_FINAL = $(call handoff_final,hacc)
TOP_FINAL_SDC = $(TOP_FINAL)/6_final.sdc
TOP_VIEW_LIBS_typ = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_SRAM_LIB)/$(FRAME_SRAM)_typ_1p20V_25C.lib $(KIT_SRAM_LIB)/$(MOTION_SRAM)_typ_1p20V_25C.lib \
	$(VIEWS_DIR)/hacc_partition_typ.lib
KIT_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# top_view_session CORNER: the router's abstract of the top at one corner
define top_view_session
$(HANDOFF_DIR)/hacc/hacc_$(1).lib: $(TOP_FINAL)/6_final.odb $(TOP_FINAL_SDC) \
    $(call handoff_signoff,hacc)/parasitics/$(kit_corner_$(1)).spef | handoff-database
	rm -rf $(HANDOFF_WORK)/hacc_$(1)
	mkdir -p $(HANDOFF_WORK)/hacc_$(1)/results/ihp-sg13g2/hacc/handoff $(HANDOFF_DIR)/hacc
	ln -s $(TOP_FINAL)/6_final.odb $(HANDOFF_WORK)/hacc_$(1)/results/ihp-sg13g2/hacc/handoff/6_views.odb
	ln -s $(abspath $(call handoff_signoff,hacc)/parasitics/$(kit_corner_$(1)).spef) \
	  $(HANDOFF_WORK)/hacc_$(1)/results/ihp-sg13g2/hacc/handoff/6_views.spef
	grep -v -e '^set_driving_cell' -e '^set_clock_uncertainty .*A_CLK' $(TOP_FINAL_SDC) \
	  > $(HANDOFF_WORK)/hacc_$(1)/results/ihp-sg13g2/hacc/handoff/6_views.sdc
	printf 'set_case_analysis 0 [get_ports %s]\n' scan_en test_mode \
	  >> $(HANDOFF_WORK)/hacc_$(1)/results/ihp-sg13g2/hacc/handoff/6_views.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/hacc/config.mk WORK_HOME=$(HANDOFF_WORK)/hacc_$(1) \
	  FLOW_VARIANT=handoff OPENROAD_EXE=$(FLOW_PNR) NUM_CORES=$(HANDOFF_THREADS) HACC_BUILD=$(BUILD_DIR) \
	  HACC_PARTITION_VIEWS=$(VIEWS_DIR) HACC_MERGE_GDS=$(MERGE_DIR) \
	  TYP_LIB_FILES="$(TOP_VIEW_LIBS_typ)" ABSTRACT_SOURCE=6_views CORNERS=$(1) do-generate_abstract \
	  > $(HANDOFF_WORK)/hacc_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/hacc_$(1).log; exit 1; }
	cp $(HANDOFF_WORK)/hacc_$(1)/results/ihp-sg13g2/hacc/handoff/hacc_$(1).lib $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call top_view_session,$(corner))))

# SHIFT-MODE VIEWS
# Both levels at the slow and fast corners, written as the top's func views are: one session a corner
# on the level's final database, with that corner's sign-off parasitics, from the level's shift
# constraints without the port drivers. Those hold scan_en and test_mode at 1, as sign-off's shift
# mode does. The top's sessions read the partition's views that sign-off read in both modes.
HANDOFF_SHIFT_CORNERS := slow fast
shift_work = $(HANDOFF_WORK)/$(1)_shift_$(2)/results/ihp-sg13g2/$(1)/handoff

# shift_view_session LEVEL CORNER
define shift_view_session
$(HANDOFF_DIR)/$(1)/$(1)_shift_$(2).lib: $(call handoff_final,$(1))/6_final.odb $(PROJECT_ROOT)/constraints/$(1).shift.sdc \
    $(call handoff_signoff,$(1))/parasitics/$(kit_corner_$(2)).spef | handoff-database
	rm -rf $(HANDOFF_WORK)/$(1)_shift_$(2)
	mkdir -p $(call shift_work,$(1),$(2)) $(HANDOFF_DIR)/$(1)
	ln -s $(call handoff_final,$(1))/6_final.odb $(call shift_work,$(1),$(2))/6_views.odb
	ln -s $(abspath $(call handoff_signoff,$(1))/parasitics/$(kit_corner_$(2)).spef) $(call shift_work,$(1),$(2))/6_views.spef
	grep -v '^set_driving_cell' $(PROJECT_ROOT)/constraints/$(1).shift.sdc > $(call shift_work,$(1),$(2))/6_views.sdc
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1)_shift_$(2) \
	  FLOW_VARIANT=handoff OPENROAD_EXE=$(FLOW_PNR) NUM_CORES=$(HANDOFF_THREADS) HACC_BUILD=$(BUILD_DIR) \
	  HACC_PARTITION_VIEWS=$(VIEWS_DIR) HACC_MERGE_GDS=$(MERGE_DIR) \
	  ABSTRACT_SOURCE=6_views CORNERS=$(2) do-generate_abstract \
	  > $(HANDOFF_WORK)/$(1)_shift_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)_shift_$(2).log; exit 1; }
	cp $(call shift_work,$(1),$(2))/$(1)_$(2).lib $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_SHIFT_CORNERS),\
  $(eval $(call shift_view_session,$(level),$(corner)))))

# The abstract is the same in every session; the slow one's is kept.
$(HANDOFF_DIR)/hacc/hacc.lef: $(HANDOFF_DIR)/hacc/hacc_slow.lib
	cp $(HANDOFF_WORK)/hacc_slow/results/ihp-sg13g2/hacc/handoff/hacc.lef $@

# PARTITION VIEWS
# The views that the top was signed off with, written by hacc_partition-views.
$(HANDOFF_DIR)/hacc_partition/hacc_partition.lef: $(VIEWS_DIR)/hacc_partition.lef | handoff-database
	mkdir -p $(@D)
	cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hacc_partition/hacc_partition_$(corner).lib): \
$(HANDOFF_DIR)/hacc_partition/hacc_partition_%.lib: $(VIEWS_DIR)/hacc_partition_%.lib | handoff-database
	mkdir -p $(@D)
	cp $< $@

# LAYOUT, NETLISTS AND PARASITICS
# The GDS that sign-off checked: the partition's own, and the whole die with the partitions and the
# kit's SRAMs merged in. Netlists and parasitics are sign-off's, written from the same DEF.
# handoff_level LEVEL
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_build,$(1))/final.gds | handoff-database
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_signoff,$(1))/layout/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).pg.v: $(call handoff_signoff,$(1))/layout/final.v
	mkdir -p $$(@D)
	cp $(call handoff_signoff,$(1))/layout/final.pg.v $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# handoff_spef LEVEL KIT_CORNER
define handoff_spef
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(call handoff_signoff,$(1))/layout/final.v
	mkdir -p $$(@D)
	cp $(call handoff_signoff,$(1))/parasitics/$(2).spef $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_spef,$(level),$(kit_corner_$(corner))))))

# CONSTRAINTS
# Each mode's SDC as sign-off read it, and the constraints that sign-off's timer held after reading it
# at the slow corner, in which every port budget names its reference register.
HANDOFF_MODES := func shift
# handoff_sdc LEVEL MODE
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(PROJECT_ROOT)/constraints/$(1).$(2).sdc
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).$(2).resolved.sdc: $(call handoff_signoff,$(1))/layout/final.v
	mkdir -p $$(@D)
	cp $(call handoff_signoff,$(1))/timing/$(2)/$(kit_corner_slow)/effective.sdc $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# SCAN CHAINS
$(HANDOFF_DIR)/hacc_partition/hacc_partition.scan: $(HANDOFF_DIR)/hacc_partition/hacc_partition.v
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/scan_chains.py $< --top hacc_partition --list $@

$(HANDOFF_DIR)/hacc/hacc.scan: $(HANDOFF_DIR)/hacc/hacc.v $(HANDOFF_DIR)/hacc_partition/hacc_partition.v
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/scan_chains.py $^ --top hacc --list $@

# SPARE CELLS
# Instance, master, group, place and the clock of each group's flop with the spare clock gate that
# clocks it, and each spare clock gate with its two ties, from the DEF that sign-off read.
HANDOFF_SPARE_LEF_hacc = $(HANDOFF_REFERENCE_LEF_hacc)
HANDOFF_SPARE_LEF_hacc_partition = $(HANDOFF_REFERENCE_LEF_hacc_partition)
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).spares.csv): $(HANDOFF_DIR)/%.spares.csv: | handoff-database
	mkdir -p $(@D)
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/spare_list.py --def $(call handoff_build,$(notdir $*))/final.def \
	  --lef $(HANDOFF_SPARE_LEF_$(notdir $*)) --out $@

# LEF AGAINST RELEASE 1.2
# Release 1.3 keeps release 1.2's outlines and pins on new base layers. Each level's LEF must have the
# outline and every pin of release 1.2's hand-off, which enter as tables written from those LEFs
# (tests/cases/handoff_1.2); every other difference is listed in the report.
HANDOFF_LEF_BEFORE = $(PROJECT_ROOT)/tests/cases/handoff_1.2/$(1).lef.tsv
handoff_lef_compare = $(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/lef_compare.py compare \
	$(call HANDOFF_LEF_BEFORE,$(1)) $(2) --macro $(1) --report $(3)

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).lef_compare.txt): \
$(HANDOFF_DIR)/%.lef_compare.txt: $(HANDOFF_DIR)/%.lef
	$(call handoff_lef_compare,$(notdir $*),$<,$@.new)
	mv $@.new $@

# The tables are written again from a build of release 1.2 (commit 57fc16f) with
# make handoff-lef-tables RELEASE_1_2_BUILD=<that build folder>. Its top's LEF is made there first, by
# make HANDOFF_TOP=hacc_eco <that build folder>/handoff_eco/hacc/hacc.lef in that commit's checkout.
RELEASE_1_2_BUILD ?=
RELEASE_1_2_LEF_hacc = $(RELEASE_1_2_BUILD)/handoff_eco/hacc/hacc.lef
RELEASE_1_2_LEF_hacc_partition = $(RELEASE_1_2_BUILD)/hacc_partition/views/hacc_partition.lef
handoff-lef-tables:
	@test -n "$(RELEASE_1_2_BUILD)" || { echo "handoff-lef-tables: set RELEASE_1_2_BUILD"; exit 2; }
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/lef_compare.py table $(RELEASE_1_2_LEF_hacc) --macro hacc \
	  --source "release 1.2's hand-off of the top (commit 57fc16f, build/handoff_eco/hacc/hacc.lef)" \
	  -o $(call HANDOFF_LEF_BEFORE,hacc)
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/lef_compare.py table $(RELEASE_1_2_LEF_hacc_partition) --macro hacc_partition \
	  --source "release 1.2's hand-off of the partition, release 1.1's views (commit 57fc16f, build/hacc_partition/views/hacc_partition.lef)" \
	  -o $(call HANDOFF_LEF_BEFORE,hacc_partition)

# ALL VIEWS, MANIFEST AND CHECK
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v .scan .spares.csv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(kit_corner_$(corner)).spef) \
	$(foreach corner,$(HANDOFF_SHIFT_CORNERS),_shift_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc .$(mode).resolved.sdc))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)) $(HANDOFF_DIR)/$(level)/$(level).lef_compare.txt)

handoff: $(HANDOFF_FILES)
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_manifest.py --root $(HANDOFF_DIR) \
	  --repository $(PROJECT_ROOT) --release $(HANDOFF_RELEASE) -o $(HANDOFF_DIR)/MANIFEST $(HANDOFF_FILES)
	$(MAKE) --no-print-directory check-handoff

handoff-clean:
	rm -rf $(HANDOFF_DIR)

# CHECK OF THE VIEWS
# Ports, directions and buses of the LEF, the Liberty models and both netlists against each other,
# supply pins, timed scan ports in the shift models, the LEF's size against the outline fixed at RTL
# freeze and the die-area goal, and its outline and pins against release 1.2's.
HANDOFF_TAPS_hacc := 6
HANDOFF_TAPS_hacc_partition := 0

# handoff_check LEVEL FOLDER [LEF] [SLOW_LIB] [PG_NETLIST] [SHIFT_SLOW_LIB]
handoff_check = $(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/check_handoff.py --level $(1) \
	--lef $(or $(3),$(2)/$(1).lef) --liberty $(or $(4),$(2)/$(1)_slow.lib) $(2)/$(1)_typ.lib $(2)/$(1)_fast.lib \
	--shift-liberty $(or $(6),$(2)/$(1)_shift_slow.lib) $(2)/$(1)_shift_fast.lib \
	--netlist $(2)/$(1).v --pg-netlist $(or $(5),$(2)/$(1).pg.v) --plan $(PROJECT_ROOT)/doc/plan.rst \
	--limits $(PROJECT_ROOT)/signoff/$(1).limits.toml --taps $(HANDOFF_TAPS_$(1))

# handoff_spare_check LEVEL FOLDER [SPARE_LIST]
handoff_spare_check = $(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/check_spare_list.py --level $(1) \
	--spares $(or $(3),$(2)/$(1).spares.csv) --netlist $(2)/$(1).v --lef $(2)/$(1).lef

HANDOFF_CHECK = $(HANDOFF_DIR)/check
check-handoff:
	@mkdir -p $(HANDOFF_CHECK); failed=0; \
	  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_check,$(level),$(HANDOFF_DIR)/$(level)) || failed=1;) \
	  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_spare_check,$(level),$(HANDOFF_DIR)/$(level)) || failed=1;) \
	  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_lef_compare,$(level),$(HANDOFF_DIR)/$(level)/$(level).lef,\
	    $(HANDOFF_CHECK)/$(level).lef_compare.txt) || failed=1;) \
	  exit $$failed

# The partition's views with the LEF 0.48 um wider and a pin short, an output given as an input in
# the slow Liberty, and a bus one bit narrower in the supply netlist must fail on each, and so must the
# top with its slow func model in place of the shift one, a spare list with a cell left out and a
# master changed, and one with a spare clock gate left out and another's master changed. Each level's
# LEF with one pin moved 0.48 um east must fail against release 1.2's, and so must a table with a row
# cut short.
HANDOFF_BAD = $(HANDOFF_DIR)/check_bad
check-handoff-fails:
	rm -rf $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/tests/cases/handoff_bad/break_views.py --level hacc_partition \
	  --views $(HANDOFF_DIR)/hacc_partition -o $(HANDOFF_BAD)
	! $(call handoff_check,hacc_partition,$(HANDOFF_DIR)/hacc_partition,$(HANDOFF_BAD)/hacc_partition.lef,\
	  $(HANDOFF_BAD)/hacc_partition_slow.lib,$(HANDOFF_BAD)/hacc_partition.pg.v) > $(HANDOFF_BAD)/check.log
	grep 'FAIL.*the LEF is 983.52 x 1477.98 um' $(HANDOFF_BAD)/check.log
	grep 'FAIL.*the LEF has no port scan_in\[0\]' $(HANDOFF_BAD)/check.log
	grep 'FAIL.*hacc_partition_slow.lib gives bist_done as input' $(HANDOFF_BAD)/check.log
	grep 'FAIL.*the supply netlist gives bus zone_weight as \[6:0\]' $(HANDOFF_BAD)/check.log
	cp $(HANDOFF_DIR)/hacc/hacc_slow.lib $(HANDOFF_BAD)/hacc_shift_slow.lib
	! $(call handoff_check,hacc,$(HANDOFF_DIR)/hacc,,,,$(HANDOFF_BAD)/hacc_shift_slow.lib) > $(HANDOFF_BAD)/check_shift.log
	grep 'FAIL.*hacc_shift_slow.lib times no clock-to-output at scan_out\[0\]' $(HANDOFF_BAD)/check_shift.log
	sed -e '/^spare_00_xor2_1_0,/d' -e 's/^spare_01_nand2_2_0,sg13g2_nand2_2,/spare_01_nand2_2_0,sg13g2_nand2_1,/' \
	  $(HANDOFF_DIR)/hacc_partition/hacc_partition.spares.csv > $(HANDOFF_BAD)/hacc_partition.spares.csv
	! $(call handoff_spare_check,hacc_partition,$(HANDOFF_DIR)/hacc_partition,$(HANDOFF_BAD)/hacc_partition.spares.csv) \
	  > $(HANDOFF_BAD)/check_spares.log
	grep 'FAIL.*spare_00_xor2_1_0 (sg13g2_xor2_1) is in the netlist and not in the list' $(HANDOFF_BAD)/check_spares.log
	grep 'FAIL.*spare_01_nand2_2_0 is sg13g2_nand2_2 in the netlist, sg13g2_nand2_1 in the list' $(HANDOFF_BAD)/check_spares.log
	sed -e '/^spare_gate_01,/d' -e 's/^spare_gate_02,sg13g2_slgcp_1,/spare_gate_02,sg13g2_slgcp_2,/' \
	  $(HANDOFF_DIR)/hacc_partition/hacc_partition.spares.csv > $(HANDOFF_BAD)/hacc_partition_gates.spares.csv
	! $(call handoff_spare_check,hacc_partition,$(HANDOFF_DIR)/hacc_partition,$(HANDOFF_BAD)/hacc_partition_gates.spares.csv) \
	  > $(HANDOFF_BAD)/check_gates.log
	grep 'FAIL.*spare_gate_01 (sg13g2_slgcp_1) is in the netlist and not in the list' $(HANDOFF_BAD)/check_gates.log
	grep 'FAIL.*spare_gate_02 is sg13g2_slgcp_2, and a spare clock gate.s cell must be sg13g2_slgcp_1' $(HANDOFF_BAD)/check_gates.log
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/tests/cases/handoff_bad/move_pin.py $(HANDOFF_DIR)/hacc/hacc.lef --pin rst_n \
	  -o $(HANDOFF_BAD)/hacc_moved.lef
	! $(call handoff_lef_compare,hacc,$(HANDOFF_BAD)/hacc_moved.lef,$(HANDOFF_BAD)/hacc_moved.txt) > $(HANDOFF_BAD)/check_moved.log
	grep 'FAIL pin rst_n: shapes' $(HANDOFF_BAD)/check_moved.log
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/tests/cases/handoff_bad/move_pin.py $(HANDOFF_DIR)/hacc_partition/hacc_partition.lef \
	  --pin clk -o $(HANDOFF_BAD)/hacc_partition_moved.lef
	! $(call handoff_lef_compare,hacc_partition,$(HANDOFF_BAD)/hacc_partition_moved.lef,$(HANDOFF_BAD)/hacc_partition_moved.txt) \
	  > $(HANDOFF_BAD)/check_partition_moved.log
	grep 'FAIL pin clk: shapes' $(HANDOFF_BAD)/check_partition_moved.log
	sed '/^pin\tclk\t/s/\t[^\t]*$$//' $(call HANDOFF_LEF_BEFORE,hacc) > $(HANDOFF_BAD)/hacc.lef.tsv
	! $(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/lef_compare.py compare $(HANDOFF_BAD)/hacc.lef.tsv $(HANDOFF_DIR)/hacc/hacc.lef \
	  --macro hacc > $(HANDOFF_BAD)/check_table.log
	grep 'FAIL lef compare hacc: .*hacc.lef.tsv line [0-9]* is not a table row: pin.clk' $(HANDOFF_BAD)/check_table.log
	@echo "PASS the hand-off check failed on each bad view"

# PORT BUDGETS FROM THE MODELS
# Each model in a harness in the timing tool, under its mode's SDC, against the slack that sign-off
# timed at each port in the same mode and corner: the top's func models at every corner, and the shift
# models of both levels. Sign-off counts every budget from the clock arrival at one register of the
# tree, which the model can't hold. A session on the level's own netlist and parasitics first finds
# that register and its arrival as sign-off's helper does, with the abstracts loaded so that macros are
# left out of the tree's mean, and the harness counts from it. Each comparison also lists the inputs'
# differences by the load that the model gives their pins (budgets/*_loads.txt): a model holds a
# port's wire as one lumped capacitance on the pin, where sign-off sees the wire's resistance.
HANDOFF_STA ?= sta -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_OPENROAD ?= openroad -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_BUDGETS = $(HANDOFF_DIR)/budgets
HANDOFF_TOLERANCE ?= 0.05
KIT_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
BANK_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
HANDOFF_REFERENCE_LEF_hacc = $(KIT_CELL_LEF) $(KIT_SRAM_LEF)/$(FRAME_SRAM).lef $(KIT_SRAM_LEF)/$(MOTION_SRAM).lef \
	$(HANDOFF_DIR)/hacc_partition/hacc_partition.lef
HANDOFF_REFERENCE_LEF_hacc_partition = $(KIT_CELL_LEF) $(KIT_SRAM_LEF)/$(BANK_SRAM).lef
# The SRAMs' fast view is at -55 C, the cells' at -40 C.
sram_corner_slow := slow_1p08V_125C
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C
handoff_reference_liberty_hacc = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(kit_corner_$(1)).lib \
	$(foreach sram,$(FRAME_SRAM) $(MOTION_SRAM),$(KIT_SRAM_LIB)/$(sram)_$(sram_corner_$(1)).lib) \
	$(HANDOFF_DIR)/hacc_partition/hacc_partition_$(1).lib
handoff_reference_liberty_hacc_partition = $(STDCELL_LIB_DIR)/sg13g2_stdcell_$(kit_corner_$(1)).lib \
	$(KIT_SRAM_LIB)/$(BANK_SRAM)_$(sram_corner_$(1)).lib

# budget_run LEVEL MODE CORNER MODEL: the reference session, the harness and the comparison of one model
budget_stem = $(HANDOFF_BUDGETS)/$(1)_$(2)_$(3)
budget_run = \
	HANDOFF_LEF="$(HANDOFF_REFERENCE_LEF_$(1))" HANDOFF_LIBERTY="$(call handoff_reference_liberty_$(1),$(3))" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_TOP=$(1) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(kit_corner_$(3)).spef \
	  HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(1).$(2).sdc HANDOFF_OUT=$(call budget_stem,$(1),$(2),$(3))_reference.tsv \
	  $(HANDOFF_OPENROAD) -exit $(PROJECT_ROOT)/scripts/handoff_reference.tcl > $(call budget_stem,$(1),$(2),$(3))_reference.log 2>&1 \
	  && grep '^REFERENCE' $(call budget_stem,$(1),$(2),$(3))_reference.log \
	  || { tail -5 $(call budget_stem,$(1),$(2),$(3))_reference.log; failed=1; }; \
	HANDOFF_LIBERTY="$(STDCELL_LIB_DIR)/sg13g2_stdcell_$(kit_corner_$(3)).lib $(4)" \
	  HANDOFF_NETLIST=$(HANDOFF_BUDGETS)/$(1)_harness.v HANDOFF_TOP=$(1)_harness \
	  HANDOFF_REFERENCE=$(call budget_stem,$(1),$(2),$(3))_reference.tsv \
	  HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(1).$(2).sdc HANDOFF_OUT=$(call budget_stem,$(1),$(2),$(3)).tsv \
	  $(HANDOFF_STA) -exit $(PROJECT_ROOT)/scripts/handoff_budgets.tcl > $(call budget_stem,$(1),$(2),$(3)).log 2>&1 \
	  || { tail -5 $(call budget_stem,$(1),$(2),$(3)).log; failed=1; }; \
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_budgets.py compare $(call budget_stem,$(1),$(2),$(3)).tsv \
	  $(call handoff_signoff,$(1))/timing/$(2)/$(kit_corner_$(3))/sta.tsv --label $(1)/$(2)/$(3) \
	  --reference $(call budget_stem,$(1),$(2),$(3))_reference.tsv \
	  --tolerance $(HANDOFF_TOLERANCE) > $(call budget_stem,$(1),$(2),$(3)).txt || failed=1; \
	cat $(call budget_stem,$(1),$(2),$(3)).txt; \
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_budgets.py loads $(call budget_stem,$(1),$(2),$(3)).tsv \
	  $(call handoff_signoff,$(1))/timing/$(2)/$(kit_corner_$(3))/sta.tsv $(4) --label $(1)/$(2)/$(3) \
	  > $(call budget_stem,$(1),$(2),$(3))_loads.txt || failed=1; \
	grep ' band ' $(call budget_stem,$(1),$(2),$(3))_loads.txt;

# ONE PORT'S PATHS
# The worst setup and hold path of one port in the reference session (the level's netlist and
# parasitics, as sign-off times it) and in the harness (the model), for reading a budget that differs:
# make handoff-port-path PORT='scan_in[9]' [LEVEL=hacc MODE=shift CORNER=slow]. Run handoff-budgets first.
LEVEL ?= hacc
MODE ?= shift
CORNER ?= slow
PORT ?=
port_path_stem = $(HANDOFF_BUDGETS)/path_$(LEVEL)_$(MODE)_$(CORNER)
port_path_model = $(if $(filter shift,$(MODE)),$(HANDOFF_DIR)/$(LEVEL)/$(LEVEL)_shift_$(CORNER).lib,$(HANDOFF_DIR)/$(LEVEL)/$(LEVEL)_$(CORNER).lib)
.PHONY: handoff-port-path
handoff-port-path:
	@test -n "$(PORT)" || { echo "handoff-port-path: set PORT"; exit 2; }
	@test -f $(HANDOFF_BUDGETS)/$(LEVEL)_harness.v || { echo "handoff-port-path: no harness of $(LEVEL): run make handoff-budgets first"; exit 2; }
	HANDOFF_PATH_PORT='$(PORT)' HANDOFF_LEF="$(HANDOFF_REFERENCE_LEF_$(LEVEL))" \
	  HANDOFF_LIBERTY="$(call handoff_reference_liberty_$(LEVEL),$(CORNER))" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(LEVEL)/$(LEVEL).v HANDOFF_TOP=$(LEVEL) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(LEVEL)/$(LEVEL)_$(kit_corner_$(CORNER)).spef \
	  HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(LEVEL).$(MODE).sdc HANDOFF_OUT=$(port_path_stem)_reference.tsv \
	  $(HANDOFF_OPENROAD) -exit $(PROJECT_ROOT)/scripts/handoff_reference.tcl > $(port_path_stem)_reference.log 2>&1 \
	  || { tail -5 $(port_path_stem)_reference.log; exit 1; }
	HANDOFF_PATH_PORT='$(PORT)' HANDOFF_LIBERTY="$(STDCELL_LIB_DIR)/sg13g2_stdcell_$(kit_corner_$(CORNER)).lib $(port_path_model)" \
	  HANDOFF_NETLIST=$(HANDOFF_BUDGETS)/$(LEVEL)_harness.v HANDOFF_TOP=$(LEVEL)_harness \
	  HANDOFF_REFERENCE=$(port_path_stem)_reference.tsv \
	  HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(LEVEL).$(MODE).sdc HANDOFF_OUT=$(port_path_stem).tsv \
	  $(HANDOFF_STA) -exit $(PROJECT_ROOT)/scripts/handoff_budgets.tcl > $(port_path_stem)_model.log 2>&1 \
	  || { tail -5 $(port_path_stem)_model.log; exit 1; }
	@echo "paths of $(PORT): $(port_path_stem)_reference.log (netlist) and $(port_path_stem)_model.log (model)"

HANDOFF_BUDGET_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hacc/hacc_$(corner).lib) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_shift_$(corner).lib))
handoff-budgets: $(HANDOFF_BUDGET_MODELS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(kit_corner_$(corner)).spef)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hacc_partition/hacc_partition_$(corner).lib) \
    $(HANDOFF_DIR)/hacc_partition/hacc_partition.lef
	mkdir -p $(HANDOFF_BUDGETS)
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/handoff_budgets.py harness \
	  $(HANDOFF_DIR)/$(level)/$(level).v --top $(level) -o $(HANDOFF_BUDGETS)/$(level)_harness.v &&) true
	@failed=0; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call budget_run,hacc,func,$(corner),$(HANDOFF_DIR)/hacc/hacc_$(corner).lib)) \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_SHIFT_CORNERS),\
	    $(call budget_run,$(level),shift,$(corner),$(HANDOFF_DIR)/$(level)/$(level)_shift_$(corner).lib))) \
	  exit $$failed

# PIN TABLE OF THE INTEGRATION NOTES
# Written from the top's abstract, and committed with the notes.
HANDOFF_RUN ?= top-strip
handoff-pin-table: $(HANDOFF_DIR)/hacc/hacc.lef
	$(HANDOFF_PYTHON) $(PROJECT_ROOT)/scripts/pin_table.py $< --macro hacc --run $(HANDOFF_RUN) \
	  -o $(PROJECT_ROOT)/doc/hacc_pins.rst
